# Waikato-TSA

Waikato-TSA is the transient frequency and phase settling analyzer of a
signal source analyzer's measurement ASIC. It takes decimated I/Q samples on a
32-bit AXI4-Stream, and after every hop of 32 samples it windows the newest
128, transforms them with a 256-point radix-2² FFT, interpolates the spectral
peak, demodulates the same samples at that frequency and reports phase,
magnitude and a settled flag as 64-bit records. It is built flat in IHP SG13G2
at 137.5 MHz with six 256 x 32 SRAMs.

![Placed layout of the base revision](runs/layout.png)

**Status: not signed off.** The base revision is placed; routing and the full
sign-off run are the next work. Open items stand in `signoff/pending`.

## Targets and results

The figures below come from commit FIGCOMMIT. Placement figures are from run
place-5 (runs/place-5.rst) at slow_1p08V_125C with ideal clocks, 5% OCV and
estimated parasitics. Function figures are from `signoff run --only
lock,design,bench,coverage,mutants`.

| Target                               | Specification              | Measured                          | Source          |
|--------------------------------------|----------------------------|-----------------------------------|-----------------|
| clk_core setup, slow corner          | 7.272 ns, 0.22 ns uncert.  | WNS -0.003 ns (placed)            | place-5         |
| clk_ddc setup, slow corner           | 12.5 ns, 0.40 ns uncert.   | met (placed)                      | place-5         |
| Hold, fast corner                    | 0.05 ns uncertainty        | not run (no clock tree yet)       | ·               |
| Running-maximum compare slack        | at least 1.5 ns placed     | 2.518 ns                          | place-5         |
| Spectrum interval (throughput)       | at most 256 cycles         | 256 cycles                        | bench workload  |
| Last bin to NCO running              | at most 21 cycles          | 20 cycles                         | RTL assertion   |
| Utilization (plan's measure)         | 52%                        | 51.73%                            | place-5         |
| Outline                              | exactly 3:2                | 1808.73 x 1205.82 um              | place-5         |
| Planned size                         | about 31,000 cells         | 44,660 logic cells (FFT_WIDTH 11) | place-5         |
| Static IR drop                       | 3% per rail                | not run                           | ·               |
| Coverage, lines and branches         | 90%                        | 99.6%, 99.3%                      | signoff         |
| Mutants, all and control             | 85%, 70%                   | 96.7%, 90%                        | signoff         |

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
make signoff     # everything from a clean checkout, then the full sign-off run
```

Build results go to `build/`, which is not part of the repository.
