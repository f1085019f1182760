# Waikato-TSA

Waikato-TSA is the transient frequency and phase settling analyzer of a
signal source analyzer's measurement ASIC. It takes decimated I/Q samples on a
32-bit AXI4-Stream, and after every hop of 32 samples it windows the newest
128, transforms them with a 256-point radix-2² FFT, interpolates the spectral
peak, demodulates the same samples at that frequency and reports phase,
magnitude and a settled flag as 64-bit records. It is built flat in IHP SG13G2
at 137.5 MHz with six 256 x 32 SRAMs.

![Routed layout of the base revision](runs/layout.png)

**Status: not signed off.** The base revision is routed and has a GDS. The
sign-off run on it (signoff-2) leaves one setup endpoint 11 ps short, four
SRAM read-data pins over their capacitance limit and a register-naming fault
of the RTL comparison, and one Metal2 spacing marker in the kit's DRC. The RTL and flow
already hold the fixes for the first two causes and for unknown scan outputs,
and the layout built from them was not finished at this commit. Every open item stands in `signoff/pending`
with its figure. The final revision with second-peak reporting is not built
yet.

## Targets and results

The figures come from the sign-off command's run signoff-2
(`runs/signoff-2.rst`) on the layout of run route-3, built from the RTL of
commit 60c18b9, unless the source column names a placement run or the
function checks (`signoff run --only lock,design,bench,coverage,mutants` at
commit 2eecdab). Timing is with extracted parasitics and 5% OCV.

| Target                               | Specification              | Measured                          | Source          |
|--------------------------------------|----------------------------|-----------------------------------|-----------------|
| Setup, slow corner, both modes       | 0 ns or more               | -0.011 ns (1 endpoint, u_fine)    | signoff-2       |
| Hold, every corner                   | 0 ns or more               | +0.001 ns                         | signoff-2       |
| clk_core, clk_ddc                    | 7.272 ns, 12.5 ns          | as specified, 0.22/0.40 ns uncert.| signoff-2       |
| Port budgets (s_axis, m_axis)        | 5.0 ns, 3.6 ns             | met, port skew 0.133 ns           | signoff-2       |
| Running-maximum compare slack        | at least 1.5 ns placed     | 2.518 ns                          | place-5         |
| Spectrum interval (throughput)       | at most 256 cycles         | 256 cycles                        | bench workload  |
| Last bin to NCO running              | at most 21 cycles          | 20 cycles                         | RTL assertion   |
| Utilization (plan's measure)         | 52%                        | 51.73% (sign-off's measure 64.9%) | place-5         |
| Outline                              | exactly 3:2                | 1808.73 x 1205.82 um              | place-5         |
| Planned size                         | about 31,000 cells         | 44,658 logic cells (FFT_WIDTH 11) | signoff-2       |
| Static IR drop                       | 3% per rail                | 0.28% (3.4 mV)                    | signoff-2       |
| Power, workload                      | ·                          | 145.6 mW                          | signoff-2       |
| Slew, capacitance, fanout            | Liberty limits             | 4 SRAM read-data pins over        | signoff-2       |
| DRC, LVS                             | clean                      | LVS clean, 1 Metal2 spacing marker| signoff-2       |
| Coverage, lines and branches         | 90%                        | 99.6%, 99.3%                      | function checks |
| Mutants, all and control             | 85%, 70%                   | 100%, 95% (30/30, 19/20)          | function checks |

The planned size of 31,000 cells was an estimate. Its area (840,000 um²) was
close, but the count was not, and the specification corrects it (section 8).
Flat timing across a hierarchy does not apply, because the block is one flat
level with no hardened partition.

## Layout of the repository

| Folder          | Contents                                                      |
|-----------------|---------------------------------------------------------------|
| `rtl/`          | SystemVerilog, one module per file                             |
| `tb/`           | self-checking top-level testbench                              |
| `model/`        | bit-exact Python reference model and ROM generators            |
| `tests/`        | model checks, vector generator, floorplan check, test cases    |
| `constraints/`  | SDC by mode (`func`, `shift`)                                  |
| `flow/`         | Yosys and OpenROAD Tcl, one script per stage                   |
| `signoff/`      | sign-off configuration, locked limits and open items           |
| `doc/`          | specification, interface, design review, integration notes     |
| `runs/`         | table of runs and a record of each run that decided something  |

## Tools

The flow needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy and pytest, GNU make, and the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow platform files in `$FLOW_HOME`. Sign-off is
the installed `signoff` command: only its SIGNOFF PASS counts as signed off.

## Use

```
make test        # the CI test command: model, bench, flow through placement, checks
make place       # synthesis, scan replacement, floorplan, grid, placement
make gds         # the back end to a routed GDS
make views       # hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
make signoff     # everything to the GDS, the sign-off run and the own checks
```

Build results go to `build/`, which is not part of the repository.
