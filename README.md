# Waikato-TSA

Waikato-TSA is the transient frequency and phase settling analyzer of a
signal source analyzer's measurement ASIC. It takes decimated I/Q samples on a
32-bit AXI4-Stream, and after every hop of 32 samples it windows the newest
128, transforms them with a 256-point radix-2² FFT, interpolates the spectral
peak, demodulates the same samples at that frequency and reports phase,
magnitude and a settled flag as 64-bit records. It is built flat in IHP SG13G2
at 137.5 MHz with six 256 x 32 SRAMs.

![Routed layout of the base revision](runs/layout.png)

**Status: base revision signed off (SIGNOFF PASS).** The base revision
`tsa` is routed in its frozen outline and has a GDS (run route-7). The
complete sign-off run on it, `signoff run signoff/tsa.toml --record` with
every group, both modes, all corners, DRC and LVS (run signoff-4,
`runs/signoff-4.rst`), ended with:

```
SIGNOFF PASS tsa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

The project's own checks (scan shift through every chain and the
four-state reset simulation, both on the final netlist) pass. The final
revision with second-peak reporting is not built yet.

**RTL freeze.** The RTL is frozen at commit 2eecdab. Its base netlist after
synthesis and scan replacement has 925,351.3 um² of standard cells, which
is 51.98% of the core less the SRAMs in the die of 1803.06 x 1202.04 um
(exactly 3:2), the smallest die in whole rows at 52%. `flow/floorplan.tcl`
fixes that outline for every later netlist (doc/spec.rst section 9.7).
Every later change to `rtl/` names its reason in its commit message.

## Targets and results

The figures come from the complete sign-off run signoff-4 on the layout of
run route-7 (flow at commit 2bfb1d5, RTL frozen at 2eecdab), unless the
source column names another run. Timing is with extracted parasitics and 5%
OCV, at the sign-off command's slow (max RC) and fast (min RC) corners.

| Target                                | Specification              | Measured                           | Source                |
|---------------------------------------|----------------------------|------------------------------------|-----------------------|
| Setup, every corner, both modes       | 0 ns or more               | +0.190 ns (func, slow)             | signoff-4             |
| Hold, every corner, both modes        | 0 ns or more               | +0.061 ns (func, fast)             | signoff-4             |
| clk_core, clk_ddc                     | 7.272 ns, 12.5 ns          | as specified, 0.22/0.40 ns uncert. | signoff-4             |
| Port budgets (s_axis, m_axis)         | 5.0 ns, 3.6 ns             | met, port skew 0.143 ns            | signoff-4             |
| Running-maximum compare slack         | at least 1.5 ns placed     | 2.784 ns                           | place-6               |
| Spectrum interval (throughput)        | at most 256 cycles         | 256 cycles                         | signoff-4 bench       |
| Last bin to NCO running               | at most 21 cycles          | 20 cycles                          | RTL assertion         |
| Utilization (plan's measure)          | 52% at freeze              | 51.98% (sign-off's 65.5%)          | place-6, signoff-4    |
| Outline                               | exactly 3:2                | 1803.06 x 1202.04 um               | place-6 (frozen)      |
| Planned size                          | about 31,000 cells         | 44,581 logic cells (FFT_WIDTH 11)  | signoff-4             |
| Static IR drop                        | 3% per rail                | 0.29% (3.5 mV)                     | signoff-4             |
| Power, workload                       | ·                          | 145.6 mW                           | signoff-4             |
| Slew, capacitance, fanout             | Liberty limits             | no pin over its limit              | signoff-4             |
| DRC, LVS                              | clean                      | 0 DRC markers, LVS clean           | signoff-4             |
| Coverage, lines and branches          | 90%                        | 99.6%, 99.3%                       | signoff-4             |
| Mutants, all and control              | 85%, 70%                   | 100%, 95%                          | signoff-4             |
| Scan shift, every chain               | pattern through each chain | 9 chains, 9,341 flops              | route-7 (check-scan)  |
| No unknown control output after reset | none                       | none, netlist and RTL              | route-7 (check-xprop) |

The planned size of 31,000 cells was an estimate. Its area (840,000 um²) was
close, but the count was not, and the specification corrects it (section 8).
The locked limit `cells = 62000` misstates that planned size; the project
lists it in `signoff/pending` (row `limits_cells`).
Flat timing across a hierarchy does not apply, because the block is one flat
level with no hardened partition (doc/spec.rst section 3.4).

The DRC run of the sign-off command treats each SRAM as a black box and does
not check density (its own notes). The antennas at the SRAM edges, which it
does not judge, were read by a probe on the GDS of route-5 and of route-7
and showed no marker (runs/route-5.rst, runs/route-7.rst); that probe is
not part of `make`. The hand-off views of route-7 (`make views`) are
written one corner a session and are not judged by any check. The test
command on a clean clone (commit 0902292) took 26 minutes, above the
20-minute aim. One control mutant survives (runs/signoff-4.rst); the mutant
bars pass with it.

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
make check-scan SCAN_DB=build/tsa/6_final.odb       # scan shift through every chain
make check-xprop XPROP_NETLIST=build/tsa/6_final.v  # four-state reset simulation
```

Build results go to `build/`, which is not part of the repository.
