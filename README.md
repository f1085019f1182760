# Waikato-TSA

Waikato-TSA is the transient frequency and phase settling analyzer in the
measurement ASIC of a signal source analyzer. It takes decimated I/Q samples
on a 32-bit AXI4-Stream. After each hop of 32 samples it windows the newest
128, transforms them with a 256-point radix-2² FFT and interpolates the
spectral peak. It then demodulates the same samples at that frequency and
reports phase, magnitude and a settled flag as 64-bit records. The block is
built flat in IHP SG13G2 at 137.5 MHz with six 256 x 32 SRAMs. There are two
revisions, the base `tsa` and the final `tsa_final`. The final revision also
reports the strongest bin more than four bins from the main peak (type 4
record). A speed grade of the base, `tsa_fast`, runs its core clock at
150 MHz. All three levels have the same outline, pins and power grid.

![Routed layout of the final revision](runs/layout_final.png)

The picture shows the routed final revision (route-f2). The base revision
and the speed grade have the same outline, SRAM placements, pins and grid
(`runs/layout.png`, and `runs/layout_fast.png` from release-4).

**Status.** Release 1.2 contains the two revisions and the speed grade,
each signed off, with hand-off views that the chip can use as delivered.
`make -j 2 signoff RELEASE=1` from a fresh clone with an empty `build/`
rebuilt the three levels from the RTL to the GDS and signed them off in 97
minutes (run release-4, commit 8cd3cca). It gave `SIGNOFF PASS tsa: 30
passed`, `SIGNOFF PASS tsa_final: 31 passed` and `SIGNOFF PASS tsa_fast:
31 passed` with the release bars, and all 26 checks of the project passed,
the readback of each level's views among them (`make signoff: ALL
PASSED`). The final revision rebuilt to release 1.1's databases. The base
rebuilt to release 1.0's, because its stitch stage breaks a few ties at
random (runs/repro-2.rst), and its figures are those of release 1.0.

**RTL freeze.** The base RTL is frozen at commit 2eecdab. After synthesis
and scan replacement its netlist has 925,351.3 um² of standard cells. That
is 51.98% of the core less the SRAMs in a die of 1803.06 x 1202.04 um
(exactly 3:2), the smallest die in whole rows at 52%. `flow/floorplan.tcl`
fixes that outline for all later netlists (specification, section 9.7). In
that outline the netlist of the final revision is at 54.33% and that of the
speed grade at 52.88%, both under the ceiling of 56%.

## Targets and results

The targets and results of the three levels are listed below. Each figure
names the run it comes from, and the runs are recorded in `runs/`. Unless
another run is named, the figures come from release-4 (release 1.2, base
RTL frozen at 2eecdab, final patch unchanged since 1f977f2, speed grade
patch unchanged since c7be2c3). The base's figures equal those of release-2
and the final revision's those of release-3. Timing is with extracted
parasitics and 5% OCV, at the slow (max RC) and fast (min RC) corners of
the sign-off command. The speed grade's specification is
`doc/speed_grade.rst`.

| Target                                | Specification                     | Base `tsa`                                  | Final `tsa_final`                            | Speed grade `tsa_fast`                        |
|---------------------------------------|-----------------------------------|---------------------------------------------|----------------------------------------------|-----------------------------------------------|
| clk_core, clk_ddc                     | 7.272 ns (150 MHz grade: 6.666 ns), 12.5 ns | as specified                      | as specified                                 | 6.666 ns, 12.5 ns                             |
| Setup, every corner, both modes       | 0 ns or more                      | +0.190 ns (func, slow)                      | +0.131 ns (func, slow)                       | +0.222 ns (func, slow)                        |
| Hold, every corner, both modes        | 0 ns or more                      | +0.061 ns (func, fast)                      | +0.024 ns (func, fast)                       | +0.037 ns (func, fast)                        |
| Port budgets (s_axis, m_axis)         | 5.0 ns, 3.6 ns                    | met                                         | met                                          | met; m_axis_tready +0.755 ns, m_axis outputs +1.558 ns (slow) |
| Running-maximum compare slack         | met at sign-off                   | +2.616 ns routed (+2.784 placed, place-6)   | +1.064 ns routed (+1.316 placed, place-f1)   | +1.453 ns routed (+1.721 placed, fast-3)      |
| Spectrum interval (throughput)        | at most 256 cycles                | 256 cycles, bench                           | 256 cycles, bench                            | 256 cycles at 6.666 ns, bench                 |
| Last bin to NCO running               | at most 21 cycles                 | 21 (cycles 0 to 20) in every bench run, design review FG-1 | RTL assertion, which would pass one cycle more (FG-1) | RTL assertion: exactly cycle 20, every bench run |
| Utilization (plan's measure)          | 52% at freeze, later at most 56%  | 51.98%, place-6                             | 54.33%, place-f1                             | 52.88%                                        |
| Outline                               | exactly 3:2, fixed at freeze      | 1803.06 x 1202.04 um, goal                  | the base's, goal and `[frozen]`              | the base's, `[frozen]` and `check-grid`       |
| Planned size, corrected               | about 45,000 / 47,400 logic cells | 44,581 logic cells                          | 47,427 logic cells                           | 44,822 logic cells                            |
| Static IR drop                        | 3% per rail                       | 0.29% (3.5 mV)                              | 0.34% (4.1 mV)                               | 0.31% (3.7 mV)                                |
| Power, workload                       | ·                                 | 145.6 mW                                    | 148.9 mW                                     | 161.0 mW                                      |
| Clock latency, port skew (slow)       | ·                                 | 1.742 ns, 0.143 ns                          | 1.750 ns, 0.280 ns                           | 1.713 ns, 0.140 ns                            |
| Slew, capacitance, fanout             | Liberty limits                    | no pin over its limit                       | no pin over its limit                        | no pin over its limit                         |
| DRC, LVS                              | clean                             | 0 markers, LVS clean (extra rules: signoff-5) | 0 markers, LVS clean (extra rules: signoff-f2) | 0 markers, LVS clean (extra rules: release-4) |
| Coverage, lines and branches          | 90%                               | 99.6%, 99.3%                                | 99.6%, 99.4%                                 | 99.6%, 99.4% (bench at 6.666 ns)              |
| Mutants, all and control              | 85%, 70%                          | 100%, 95%                                   | 96.7%, 90%                                   | 100%, 90%                                     |
| Scan shift, every chain               | pattern through each chain        | 9 chains, 9,341 flops                       | 9 chains, 9,655 flops                        | 9 chains, 9,593 flops                         |
| No unknown control output after reset | none                              | none, netlist and RTL                       | none, netlist and RTL                        | none, netlist and RTL                         |

The speed grade's setup and hold at each corner and mode, the slack of its
stream ports, its clock latency and skew are in runs/release-4.rst,
printed by `flow/record_figures.py` from its sign-off folder. Its power at
the workload is 10.6% above the base's 145.6 mW, at a clock 9.1% faster.

The planned size of 31,000 cells (33,500 for the final revision) was an
estimate. The specification corrects it to about 45,000 logic cells (47,400
for the final) and gives beside it the bound of the size check (93,000 and
100,500 logic cells). That bound takes twice the planned cells as its basis
(specification, sections 8 and 10.7). Flat timing across a hierarchy does
not apply, because each revision is one flat level with no hardened
partition (specification, section 3.4).

## Boundary of the final revision and the speed grade

The final revision is the base RTL and bench with `eco/tsa_final.patch`.
Make applies the patch to a copy under `build/tsa_final` and stops if it
does not apply exactly. `rtl/`, `design.json` and the base flow scripts stay
as frozen, so make rebuilds the base database. The final revision runs the
base synthesis, scan, floorplan and grid scripts, and its outline, rows, SRAM
placements, pins and grid are therefore those of the base. Its later stages
run the base scripts under the settings of the final revision
(`eco/flow/settings.tcl`, with the wire capacitance of the sign-off corners
in `eco/flow/rc.tcl`). They end with a repair stage on the sign-off
extraction of the routed database (`eco/flow/repair.tcl`).

The boundary comparison is the `[frozen]` check of the sign-off command in
`signoff/tsa_final.toml`. It starts at the final database of the base and
keeps the pins, their order along each edge, the outline and the TopMetal1
layer (the stripes of the grid and the supply pins). It passed 4 of 4 items
in signoff-f2 and again in release-1, release-2 and release-3. Some supply wiring
cannot be told from signal wiring by `[frozen]` (the Metal5 straps over the
SRAM rows, the via stacks and the Metal1 rails). That wiring is compared by
`make check-grid`, which found every supply shape and pin of route-f2 as in
route-7 (21 items, again in release-1 to release-3). The check fails on a
moved SRAM strap. The LEF pins and size of the final revision equal those
of the base (`make check-views-boundary`).

The speed grade is built the same way from `eco/tsa_fast.patch`, which may
change files under `rtl/` only and leaves the bench as it is. Its synthesis
runs the base script at the 6.666 ns target, its scan, floorplan and grid
stages are the base scripts, and its later stages run the base scripts
under `fast/flow/stage.tcl`, which reads `fast/flow/settings.tcl` after
each settings file and swaps each constraint file for its own
(`constraints/tsa_fast_*.sdc`). It ends with the final revision's repair
stage. In release-4 its `[frozen]` check against the base's final database
passed 4 of 4 items, `make check-grid` 21 items against the base, and its
LEF pins and size equal the base's (`make check-views-fast`).

## Releases

Release 1.2 is the commit tagged `v1.2`. It adds the speed grade
`tsa_fast` to the two revisions, with its own views (`make fast-views`),
and was signed off by run release-4 (`runs/release-4.rst`) at commit
8cd3cca. Release 1.2 changed the following from release 1.1.

- The speed grade: the RTL patch, its constraints, settings and sign-off
  configuration, and the make targets `fast-place` to `fast-gds`,
  `fast-views`, `fast-ci-flow`, `fast-formal` and `fast-stage-hashes`.
- `make signoff` and `make test` cover the three levels side by side.
- The views and models take each level's constraints by their stem
  (`VIEWS_CONSTRAINTS`), so the speed grade's models are timed at 6.666 ns.
- `make fast-formal` proves the speed grade formatter's admission rule and
  covers the two survivors of its mutant check.
- The base and final revisions' RTL, bench and flow scripts are those of
  release 1.1.

Release 1.1 is the commit tagged `v1.1`. It delivered both revisions, whose
hand-off views are written by `make views` and `make final-views` from the
final database of each. They hold GDS, LEF with antenna areas, the gate
netlist with and without supply ports, SPEF at three corners, the SDC of
both modes, and Liberty models of both modes at the slow, typical and fast
corners. Each model has a late and an early file, carries the sign-off
derates, and names `VDD` and `VSS` as supply pins. The views are build
results and are not committed. `doc/integration.rst` describes them for
the chip, with the pins, supplies, clocks, resets, port budgets, scan
chains and the difference between the two revisions. Release 1.1 changed
the following from release 1.0.

- The Liberty models are written by `flow/model.tcl` and `flow/liberty.py`
  from the block's own derated timing in place of `write_timing_model`,
  with early and late arcs, supply pins and a shift-mode model. The chip
  needs no margin of its own for the block (integration notes, 4.2).
- `flow/lef_antenna.py` adds the antenna areas to the LEF pins, and
  `flow/netlist_pg.tcl` writes the supply-aware netlist.
- The view checks read every new item back, a wrapper that times the macro
  between registers among them, and each has a bad case that must fail.
- The stitch stage stops on a constraint that names nothing. The extraction
  settings of the sign-off corners and the cut resistances are set in one
  file (`flow/extraction.tcl`), and the unused `picture_width` is gone.
- Each stage's netlist and DEF hashes are written into the build and
  compared with a recorded run (`make stage-hashes`, `runs/stages/`).

The release was signed off by run release-3 (`runs/release-3.rst`), whose
last pass ran at commit 911d44e. The commits after 911d44e change the
README, the integration notes and the records only.

Release 1.0 (tag `v1.0`) was signed off by run release-2 at commit 4c95d58
(`runs/release-2.rst`), which repeated run release-1 at commit a8874a6 with
the same databases and figures.

## What is open

`signoff/pending` lists no sign-off row, and nothing of any level is
waiting on a miss. The points below are open or rest on less than a check.

- Mutants. Base survivor 98 and final survivors 101 and 106 are proved
  invisible at the outputs of the peak search (`make check-mutant98`,
  `make check-final-mutants`), 106 only from a reset. Final survivor 28
  (the fine record of the formatter held back in a cycle with a second-peak
  record) can change an output only if a held fine record meets a
  second-peak record. A monitor bound into the formatter counts such cycles
  in all 12 runs of the final bench (`make check-fine-second`). At commit
  2825326 it found none among 1,300 second-peak and 1,256 fine records,
  the nearest 114 cycles apart. This rests on the bench's stimulus, and no
  proof covers it. The speed grade's survivor 90 (admission with one record
  claimed) is a real fault that the locked bench cannot see, because the
  bench takes the dropped hops from the records it receives; the admission
  proof of `make fast-formal` fails on it. Its survivor 101 is the base's
  survivor 98, whose proof applies because the patch leaves the peak
  search and the FFT as they are (`doc/speed_grade.rst`, 6.3).
- The RTL comparison of the command rests 148 of 29,154 compare points
  (base), 287 of 30,080 (final) and 198 of 29,876 (speed grade) on random
  cycles. The final configuration also lists `u_peak.rank_valid[0]`, which
  synthesis keeps as the constant 1, under `[[retimed]]`
  (runs/signoff-f1.rst), and the speed grade's lists the NCO table address
  `phase[13:8]`, which synthesis moves into the table's read port
  (runs/fast-4.rst).
- The Liberty models are written by the project's own scripts from the
  block's timing (`flow/model.tcl`, `flow/liberty.py`). They read at most
  20 ps below the block's own port slack, and never above it beyond
  rounding, in the readback of every corner and mode. `test_mode` has no
  arc in either mode, because both modes hold it constant, so a change of
  `test_mode` is not timed by the models. The reset arcs hold only for a
  chip clock with the level's period and uncertainty (integration notes,
  section 4.2). The readback's wrapper times a port captured by both clocks
  from `clk_core` alone.
- In one of the twelve model sessions of release-3's second pass, OpenSTA's
  path search found no path from the resets and scan inputs, and the
  readback failed on the 21 missing arcs. The same session run again found
  them all. The cause in the tool is not known. The model writer now adds
  the arcs of `write_timing_model` to those of its search and falls back
  to the port's own slack, and the readback still fails on a missing arc.
  In release-4 the 18 model sessions of the three levels needed neither.
- The LEF pins carry gate and diffusion areas but no partial metal area,
  so the chip's antenna check does not see the block's own wiring on the
  port nets, which the block's antenna check covers.
- The base does not rebuild to one database. The mirroring step of its
  stitch stage breaks a few ties differently from run to run on the same
  database with the same scripts: of six runs, four gave release 1.0's
  result and two release 1.1's (runs/repro-2.rst, which withdraws the cause
  that repro-1 gave). Release-4 took release 1.0's result, so the base
  did not rebuild to release 1.1's stage hashes, and its figures are
  release-2's. Both results pass sign-off within 0.01 ns. The step run in
  a session of its own gave one result in 8 of 8 runs. That remedy changes
  the released databases and is left to a release that rebuilds every
  level. The final revision rebuilt to release 1.1's 23 stage hashes. The
  speed grade's placement in release-4 differs from fast-4's although its
  inputs have the same hashes, and nine later runs of its placement and
  stitch stages repeated release-4's. `make stage-hashes`,
  `final-stage-hashes` and `fast-stage-hashes` name the first stage that
  departs from a recorded run.
- The handoff assertion of the base RTL would also pass a handoff one cycle
  longer than the limit (design review, FG-1). The bench runs show
  `nco_start` in cycle 20 of the step table every time, which is the limit.
  The speed grade's assertion holds it to exactly cycle 20.
- The repair stage of the final revision and the speed grade can only
  resize cells and swap pins on the routed database, because buffering
  there stopped on the router's data (RSZ-0074) or crashed. The setup
  margin of 0.15 ns at the tree stage covers the remaining estimate error
  (runs/route-f1.rst).
- A release run leaves the kit's extra DRC rules out above 10,000 cells, so
  release-1 to release-4 ran the main deck only. The extra rules ran on
  the final revision's databases in signoff-f2, on the base's in signoff-5
  and on its release 1.1 database in release-3, and on the speed grade's
  release 1.2 GDS in a run of the command's DRC alone (release-4). None
  found a marker.
- The speed grade's synchronizers have 0.606 ns less resolution time than
  the base's. No metastability data of the kit's flops is at hand, so their
  failure rate is not quantified (`doc/speed_grade.rst`, 7).

## Checks beside the sign-off command

The sign-off command is the installed `signoff` (`signoff help`). Only its
SIGNOFF PASS counts as signed off, and the project writes no copy or test of
its checks. The scripts of the project cover what the command does not
judge, as listed below. `make signoff` runs each of them on every level it
applies to, the speed grade's scan, four-state, floorplan, grid and view
checks on its repaired database.

| Check                                   | Make target                             | Fails on (tests/cases)                           |
|-----------------------------------------|-----------------------------------------|--------------------------------------------------|
| Scan shift through every chain          | `check-scan SCAN_DB=...`                | a cut chain link, a tied scan enable             |
| Four-state simulation after each reset  | `check-xprop XPROP_NETLIST=...`         | an output FIFO flag without reset                |
| Floorplan, pins, keep-outs, utilization | `check-floorplan`, `final-ci-flow`, `fast-ci-flow` | a turned SRAM, a far capture flop                |
| Constraints on the placed design        | `check-flow`, `final-ci-flow`, `fast-ci-flow` | a constraint that names nothing                  |
| Stitching guards                        | `check-stitch`                          | a chain ending on a first stage, a flop left out |
| Supply wiring against the base          | `check-grid`                            | a moved SRAM strap                               |
| Hand-off views read back                | `check-views`, `check-views-boundary`, `check-views-fast` | a pin on the wrong edge, a pin without antenna area, a cell with VDD open, a missing hold arc, a missing early arc, VDD as a signal pin, models without the derates |
| Stage hashes against a recorded run     | `stage-hashes`, `final-stage-hashes`, `fast-stage-hashes` | a missing stage or an unparsed line |
| Surviving mutants proved invisible      | `check-mutant98`, `check-final-mutants` | a visible mutant in the miter                    |
| Held fine record meets no second peak   | `check-fine-second`                     | a fine record waiting for a free FIFO head       |
| Speed grade formatter: record order, admission rule; survivor 101's proof applies | `fast-formal` | a port fed from the FIFO head, survivor 90 (a hop admitted beyond the rule), a patch that changes the peak search or the FFT |

The SRAM's LEF gives the antenna areas of its pins, and the flow also
places a diode at every SRAM input and at every gate that an SRAM output
drives (1,096 in route-7). According to the notes of the command, its DRC
treats each SRAM as a black box and does not check density.

## Layout of the repository

The repository contains the folders below.

| Folder         | Contents                                                        |
|----------------|-----------------------------------------------------------------|
| `rtl/`         | SystemVerilog of the base revision, one module per file         |
| `tb/`          | self-checking top-level testbench of the base revision          |
| `eco/`         | the final revision's and the speed grade's patches, design descriptions, and the final revision's flow scripts |
| `fast/`        | the speed grade's flow settings and its timing reading scripts  |
| `model/`       | bit-exact Python reference model of both revisions              |
| `tests/`       | model checks, vector generator, own checks, test cases          |
| `constraints/` | SDC by mode (`func`, `shift`), the speed grade's as `tsa_fast_*` |
| `flow/`        | Yosys and OpenROAD Tcl, one script per stage                    |
| `signoff/`     | sign-off configurations, locked limits and open items           |
| `doc/`         | specification, interface, design review, integration notes      |
| `runs/`        | table of runs and a record of each run that decided something   |

## Tools

The flow needs Yosys with read_slang, OpenROAD and OpenSTA (`sta`),
Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout, Python 3 with NumPy
and pytest, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the
OpenROAD flow platform files in `$FLOW_HOME`. Sign-off is the installed
`signoff` command.

## Use

```
make test            # the CI test command: the three levels side by side
make place           # base: synthesis, scan replacement, floorplan, grid, placement
make gds             # base: the back end to a routed GDS
make final-place     # final: the patched copy through placement in the base outline
make final-gds       # final: the back end, the repair stage and the GDS
make fast-place      # speed grade: the patched copy through placement at 6.666 ns
make fast-gds        # speed grade: the back end, the repair stage and the GDS
make views           # base hand-off views; final-views and fast-views for the others
make signoff         # the three levels to GDS, the sign-off runs and every own check
make -j 2 signoff RELEASE=1   # the same with the command's release bars (release 1.2)
make stage-hashes    # each base stage's netlist and DEF hashes against release-3
```

`make test` runs the model checks and the vector currency, applies both
patches, then runs side by side as separate processes: each level's lock,
design, bench and coverage, each level's mutants (one at a time within a
process), the three flows through placement with their checks and
`signoff run --early`, the four-state check and the formal checks. On a
clean clone (commit 39c967f, empty HOME), `.ci/run` gave "16 passed, 0
failed" in 9 min 38 s, and at 8cd3cca in 30 min 49 s beside the release-4
build, which used all cores.

An earlier clean-clone run once failed the mutant check when the
parallel runner of the command could not start a bench script ("Text file
busy"). Its output was not kept, so the cause is not known. Since then two
parallel mutant runs have passed (runs/signoff-5.rst), and CI keeps one
mutant at a time within the process of each level.

`tests/run_bench.py` runs the bench of a design description at another
clock period, outside make (runs/fast-2.rst ran the speed grade's copy and
the base at 6.666 and 7.272 ns with it).

Build results go to `build/`, which is not part of the repository. From a
clean checkout, `make -j 2 signoff RELEASE=1` took 97 minutes on 15 cores
for the three levels in release-4, and 61 minutes for two levels in
release-3.
