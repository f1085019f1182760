# Waikato-TSA

Waikato-TSA is the transient frequency and phase settling analyzer in the
measurement ASIC of a signal source analyzer. It takes decimated I/Q samples
on a 32-bit AXI4-Stream. After each hop of 32 samples it windows the newest
128, transforms them with a 256-point radix-2² FFT and interpolates the
spectral peak. It then demodulates the same samples at that frequency and
reports phase, magnitude and a settled flag as 64-bit records. The block is
built flat in IHP SG13G2 at 137.5 MHz with six 256 x 32 SRAMs.

The base revision is `tsa`. The final revision `tsa_final` also reports the
strongest bin more than four bins from the main peak (type 4 record). The
speed grade `tsa_fast` is the base with its core clock at 150 MHz. A fourth
level, `tsa_final_m1`, is the final revision with one metal-only fix on
spare cells (`doc/spec.rst`, section 12). The low-power grade `tsa_lp` is the
base with banked, clock-gated delay lines in its transform
(`doc/low_power.rst`). Every level has the same outline, pins and power grid.

![Routed layout of the final revision](runs/layout_final.png)

The picture shows the routed final revision with its spare cells (dev-6,
whose databases release-5 and release-6 rebuilt exactly). The base
revision, the speed grade and the low-power grade have the same outline,
SRAM placements, pins and grid (`runs/layout.png`, `runs/layout_fast.png`
from release-4 and `runs/layout_lp.png` from lp-2), and the metal fix
differs from the final revision in Metal1 to Metal5 and Via1 to Via4 only.

## Targets and results

The figures come from release-6 (release 1.4), before the sample FIFO fix
of the current RTL (see Status). That run rebuilt every level
to the stage hashes of its development build: dev-6 for the four levels of
release 1.3 and lp-2 for the low-power grade. The base's and the speed
grade's databases are still those of release-4, and the final revision's
and the metal fix's those of release-5, so their figures are unchanged.
Timing is with extracted parasitics and 5% OCV at the slow (max RC) and
fast (min RC) corners of the sign-off command. The runs are recorded in
`runs/`.

| Target | Specification | Base `tsa` | Final `tsa_final` | Speed grade `tsa_fast` | Metal fix `tsa_final_m1` | Low-power `tsa_lp` |
|---|---|---|---|---|---|---|
| clk_core, clk_ddc | 7.272 ns (150 MHz grade: 6.666 ns), 12.5 ns | as specified | as specified | 6.666 ns, 12.5 ns | as specified | as specified |
| Setup, every corner, both modes | 0 ns or more | +0.190 ns (func, slow) | +0.193 ns (func, slow) | +0.222 ns (func, slow) | +0.125 ns (func, slow) | +0.053 ns (func, slow) |
| Hold, every corner, both modes | 0 ns or more | +0.061 ns (func, fast) | +0.040 ns (func, fast) | +0.037 ns (func, fast) | +0.040 ns (func, fast) | +0.034 ns (func, fast) |
| Port budgets (s_axis, m_axis) | 5.0 ns, 3.6 ns | met | met | met | met | met |
| Running-maximum compare slack | met at sign-off | +2.616 ns | +1.099 ns | +1.453 ns | +1.099 ns | +2.405 ns |
| Spectrum interval (throughput) | at most 256 cycles | 256 cycles, bench | 256 cycles, bench | 256 cycles at 6.666 ns, bench | 256 cycles, bench | 256 cycles, bench |
| Last bin to NCO running | at most 21 cycles | 21 in every bench run (design review FG-1) | RTL assertion, which would pass one cycle more (FG-1) | exactly cycle 20, RTL assertion | as the final revision | as the base |
| Utilization (plan's measure) | 52% at freeze, later at most 56% | 51.98%, place-6 | 55.04% with 1,176 spare cells and holders | 52.88% | 55.04%, no cell added | 52.65% |
| Spare cells | about 1 to 2% of logic cells, every flop within reach | none | 931 (1.96%), 49 clusters, worst flop 188.1 um of 200 | none | 30 spares and 1 spare diode used | none |
| Outline | exactly 3:2, fixed at freeze | 1803.06 x 1202.04 um | the base's, `[frozen]` | the base's, `[frozen]` | the final revision's base layers, `[frozen]` | the base's, `[frozen]` |
| Planned size, corrected (specification, 8 and 10.7) | about 45,000 / 47,400 logic cells | 44,581 | 47,427 | 44,822 | 47,539 (netlist for checks) | 45,004 |
| Static IR drop | 3% per rail | 0.29% | 0.34% | 0.31% | 0.34% | 0.15% |
| Power, workload | at most 116 mW for `tsa_lp` | 145.6 mW | 150.7 mW | 161.0 mW | 150.7 mW | 82.95 mW (limit 116 mW) |
| Clock latency, port skew (slow) | · | 1.742 ns, 0.143 ns | 1.740 ns, 0.224 ns | 1.713 ns, 0.140 ns | 1.740 ns, 0.224 ns | 1.669 ns, 0.137 ns |
| Slew, capacitance, fanout | Liberty limits | met | met | met | met | met |
| DRC, LVS | clean | clean | clean | clean | clean | clean |
| Coverage, lines and branches | 90% | 99.6%, 99.3% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.3% |
| Mutants, all and control | 85%, 70% | 100%, 95% | 96.7%, 90% | 100%, 90% | 96.7%, 90% | 100%, 95% |
| Scan shift, every chain | pattern through each chain | 9 chains, 9,341 flops | 9 chains, 9,655 flops | 9 chains, 9,593 flops | 9 chains, 9,655 flops | 9 chains, 9,467 flops |
| No unknown control output after reset | none | none | none | none | none | none |

## Status

**Open.** The sample FIFO's write enable (`input_valid` in
`rtl/tsa_sample_fifo.sv`) no longer has an asynchronous reset, because a
sample-side reset just before a `clk_ddc` edge could publish a stale entry
to the running core (design review, SR-3). `make
check-sample-fifo-reset` fails on the old FIFO and passes on the new one
within its bound of 64 steps. The RTL of every level changed with it, so
the five levels are being laid out again (run dev-7, `runs/dev-7.rst`). Of
the current RTL, the base and the low-power grade gave `SIGNOFF PASS`
(setup +0.045 ns and +0.079 ns, 147.1 mW and 83.6 mW). The speed grade
failed only the `record` check, and the final revision and the metal fix
were not laid out, because the final revision's repair stage stopped on
RSZ-0074. The table above still gives release 1.4's figures, whose layouts
predate the fix.

Release 1.4 (tag `v1.4`, commit 6fd2a73) holds the five levels as they
were before the fix. Run release-6 rebuilt it from a clean clone with an
empty `build/` and an empty `HOME` with `make -j 2 signoff RELEASE=1` and
gave `SIGNOFF PASS` at every level with the release bars
(`doc/integration.rst`, section 11). `make signoff RELEASE=1` compares the
stage hashes with dev-6's and lp-2's, which the changed RTL no longer
repeats, until dev-7's record replaces them. The points that rest on less
than a check are listed in `doc/integration.rst`, section 13.

## Tools

The flow needs Yosys with read_slang, OpenROAD and OpenSTA (`sta`),
Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout, Python 3 with NumPy
and pytest, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the
OpenROAD flow platform files in `$FLOW_HOME`. Sign-off needs the installed
`signoff` command (`signoff help`). Only its SIGNOFF PASS counts as signed
off, and the project writes no copy or test of its checks. The project's own
checks cover what the command does not judge (`doc/integration.rst`,
section 12).

## Use

```
make test            # the CI test command: the five levels side by side
make place           # base: synthesis, scan replacement, floorplan, grid, placement
make gds             # base: the back end to a routed GDS
make final-place     # final: the patched copy through placement in the base outline
make final-gds       # final: the back end, the repair stage and the GDS
make fast-place      # speed grade: the patched copy through placement at 6.666 ns
make fast-gds        # speed grade: the back end, the repair stage and the GDS
make views           # base hand-off views; final-views, fast-views and m1-views for the others
make m1-metal        # metal fix: the DROP_COUNT fix on the final revision's spare cells
make m1-gds          # metal fix: its GDS
make lp-gds          # low-power grade: the patched copy to GDS with the base's scripts
make lp-formal       # low-power grade: banked delay lines against shift registers
make signoff         # the five levels to GDS, the sign-off runs and every own check
make -j 2 signoff RELEASE=1   # the same with the release bars; stage hashes must equal dev-6's and lp-2's
make stage-hashes    # each base stage's netlist and DEF hashes against dev-6
```

`.ci/run` checks the tools and calls `make test`. `tests/run_bench.py` runs
the bench of a design description at another clock period, outside make
(fast-2 used it). Build results go to `build/`, which is not committed.

The RTL is in `rtl/`, the bench in `tb/`, the patches of the final revision,
the speed grade, the metal fix and the low-power grade in `eco/`, the flow scripts in `flow/`, and the
specification, interface, design review, integration notes and the speed
and low-power grade specifications in `doc/`.
