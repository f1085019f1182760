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

The picture shows the routed final revision with its spare cells (run
dev-7). The base revision, the speed grade and the low-power grade have the
same outline, SRAM placements, pins and grid (`runs/layout.png`,
`runs/layout_fast.png` and `runs/layout_lp.png`, also dev-7), and the metal
fix differs from the final revision in Metal1 to Metal5 and Via1 to Via4
only.

## Targets and results

The figures come from release 1.5, run release-7 (`runs/release-7.rst`),
which rebuilt the five levels from a clean checkout of commit 92c988a to
the databases of the development build dev-7 and signed them off with the
release bars. Timing is with extracted parasitics and 5% OCV at the slow
(max RC) and fast (min RC) corners of the sign-off command. The runs are
recorded in `runs/`.

| Target | Specification | Base `tsa` | Final `tsa_final` | Speed grade `tsa_fast` | Metal fix `tsa_final_m1` | Low-power `tsa_lp` |
|---|---|---|---|---|---|---|
| clk_core, clk_ddc | 7.272 ns (150 MHz grade: 6.666 ns), 12.5 ns | as specified | as specified | 6.666 ns, 12.5 ns | as specified | as specified |
| Setup, every corner, both modes | 0 ns or more | +0.045 ns (func, slow) | +0.014 ns (func, slow) | +0.161 ns (func, slow) | +0.012 ns (func, slow) | +0.079 ns (func, slow) |
| Hold, every corner, both modes | 0 ns or more | +0.051 ns (shift, fast) | +0.058 ns (shift, fast) | +0.030 ns (shift, fast) | +0.058 ns (shift, fast) | +0.030 ns (func, fast) |
| Port budgets (s_axis, m_axis) | 5.0 ns, 3.6 ns | met | met | met | met | met |
| Running-maximum compare slack | met at sign-off | +2.886 ns | +1.113 ns | +1.613 ns | +1.113 ns | +2.214 ns |
| Spectrum interval (throughput) | at most 256 cycles | 256 cycles, bench | 256 cycles, bench | 256 cycles at 6.666 ns, bench | 256 cycles, bench | 256 cycles, bench |
| Last bin to NCO running | at most 21 cycles | 21 in every bench run (design review FG-1) | RTL assertion, which would pass one cycle more (FG-1) | exactly cycle 20, RTL assertion | as the final revision | as the base |
| Utilization (plan's measure) | 52% at freeze, later at most 56% | 51.97% | 55.09% with its spare cells | 52.89% | 55.09%, no cell added | 52.70% |
| Spare cells | about 1 to 2% of logic cells, every flop within reach | none | 931 (1.96%), 49 clusters, worst flop 187.0 um of 200 | none | 30 spares and 2 spare diodes used | none |
| Outline | exactly 3:2, fixed at freeze | 1803.06 x 1202.04 um | the base's, `[frozen]` | the base's, `[frozen]` | the final revision's base layers, `[frozen]` | the base's, `[frozen]` |
| Planned size, corrected (specification, 8 and 10.7) | about 45,000 / 47,400 logic cells | 44,535 | 47,519 | 44,852 | 47,455 (netlist for checks) | 45,061 |
| Static IR drop | 3% per rail | 0.31% | 0.37% | 0.31% | 0.37% | 0.15% |
| Power, workload | at most 116 mW for `tsa_lp` | 147.1 mW | 150.4 mW | 160.6 mW | 150.4 mW | 83.62 mW (limit 116 mW) |
| Clock latency, port skew (slow) | · | 1.809 ns, 0.147 ns | 1.791 ns, 0.108 ns | 1.746 ns, 0.148 ns | 1.791 ns, 0.108 ns | 1.680 ns, 0.128 ns |
| Slew, capacitance, fanout | Liberty limits | met | met | met | met | met |
| DRC, LVS | clean | clean | clean | clean | clean | clean |
| Coverage, lines and branches | 90% | 99.6%, 99.3% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.3% |
| Mutants, all and control | 85%, 70% | 100%, 95% | 96.7%, 90% | 100%, 90% | 96.7%, 90% | 100%, 95% |
| Scan shift, every chain | pattern through each chain | 9 chains, 9,341 flops | 9 chains, 9,655 flops | 9 chains, 9,593 flops | 9 chains, 9,655 flops | 9 chains, 9,467 flops |
| No unknown control output after reset | none | none | none | none | none | none |

## Status

**Signed off.** Release 1.5 (tag `v1.5`, commit 92c988a) was rebuilt from a
clean clone by `make -j 2 signoff RELEASE=1` in run release-7. All five
levels gave `SIGNOFF PASS` with the release bars, every stage hash equalled
dev-7's, and all 45 own checks passed (`make signoff: ALL PASSED`). The
release holds the sample FIFO whose write enable (`input_valid` in
`rtl/tsa_sample_fifo.sv`) has no asynchronous reset, because a sample-side
reset just before a `clk_ddc` edge could publish a stale entry to the
running core (design review, SR-3). `make check-sample-fifo-reset` fails on
the old FIFO and passes on the new one within its bound of 64 steps. The
Liberty models of every level read within 0.0053 ns below the block and
never above it in the view check (`doc/integration.rst`, section 4.2).

The ECO and metal fix scripts in `eco/` are all used by the current
layouts, and none is kept outside the build. The release history is in
`doc/integration.rst`, section 11, and the points that rest on less than a
check are listed in section 13.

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
make -j 2 signoff RELEASE=1   # the same with the release bars; stage hashes must equal dev-7's
make stage-hashes    # each base stage's netlist and DEF hashes against dev-7
```

`.ci/run` checks the tools and calls `make test`. `tests/run_bench.py` runs
the bench of a design description at another clock period, outside make
(fast-2 used it). Build results go to `build/`, which is not committed.

The RTL is in `rtl/`, the bench in `tb/`, the patches of the final revision,
the speed grade, the metal fix and the low-power grade in `eco/`, the flow scripts in `flow/`, and the
specification, interface, design review, integration notes and the speed
and low-power grade specifications in `doc/`.
