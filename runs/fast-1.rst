..
   ==========================================================================
   fast-1.rst : base netlist timed at the 150 MHz speed grade
   ==========================================================================

======================================================
Run fast-1: Base Netlist at 150 MHz, First Reading
======================================================

1. Result
=========

The 150 MHz speed grade of the base revision runs ``clk_core`` at 6.666 ns.
This run timed the base databases as they stand at that period, at the slow
corner (slow_1p08V_125C) in functional mode, with 5% OCV and the base's
uncertainties (setup 0.22 ns, hold 0.05 ns). ``clk_ddc`` stays at 12.5 ns
and the port budgets are unchanged. No RTL, flow script or constraint file
was changed. Two cases were timed: the placed database with the placement
estimate and ideal clocks, and the routed final database with the sign-off
extraction and propagated clocks.

Both cases fail. Every failing endpoint is in the fine stage (``u_fine``)
or in the formatter's output FIFO behind ``m_axis_tready``
(``u_formatter``). The same script at the base period of 7.272 ns gives the
figures of place-6 and release-2, so the reading at 6.666 ns differs from
sign-off by the period alone. The headline figures are given below.

======================  ============  ============  ============  ============
Figure                  placed        placed        routed        routed
                        7.272 ns      6.666 ns      7.272 ns      6.666 ns
======================  ============  ============  ============  ============
WNS (ns)                +0.014        -0.592        +0.190        -0.416
TNS (ns)                0.000         -9.674        0.000         -10.664
failing endpoints       0             57            0             84
timed endpoints         10,031        10,031        19,373        19,373
compare slack (ns)      +2.784        +2.178        +2.616        +2.010
======================  ============  ============  ============  ============

The placed database is timed before scan stitching, so its scan data pins
carry no path and it has fewer endpoints. The routed count equals the
setup, recovery and output checks of release-2 (18,984, 323 and 66).

2. Run
======

The scripts are ``fast/read_timing.tcl`` and ``fast/group_endpoints.py``
at commit 87c7256, on top of commit 465648a. The inputs were copied into
the run's build folder (``/var/cache/fast-read``) before use.

==============================  ==============================================  ===================
Input                           Source                                          SHA-256
==============================  ==============================================  ===================
``5_place.odb``                 base build, placement                           4657ef0b...7b23
``6_final.odb``                 base build, final database                      faaffb83...2597
``slow_1p08V_125C.spef``        sign-off extraction of the final database       531118df...fad5
==============================  ==============================================  ===================

The final database has the DEF of route-7 and release-2
(d9c169ec...a359c6). The SPEF is the sign-off command's extraction at the
slow corner (capacitance x 1.12). The commands were run from the work tree
with OpenROAD 26Q2 and four threads, with ``$B`` for the build folder:

.. code-block:: text

   export TMPDIR=/tmp
   env FAST_CASE=placed FAST_DB=$B/5_place.odb FAST_DIR=$B/placed \
       openroad -no_init -threads 4 -exit fast/read_timing.tcl
   env FAST_CASE=routed FAST_DB=$B/6_final.odb FAST_SPEF=$B/slow_1p08V_125C.spef \
       FAST_DIR=$B/routed openroad -no_init -threads 4 -exit fast/read_timing.tcl
   python3 fast/group_endpoints.py $B/placed/failing.tsv $B/routed/failing.tsv

The checks at 7.272 ns were the same commands with ``FAST_PERIOD=7.272``.
The placed session took 10 s and the routed one 44 s.

The script writes a run-time copy of ``constraints/tsa_func.sdc`` with the
``clk_core`` period and all seven ``set_max_delay`` bounds at 6.666 ns.
Those are the five crossings of the sample FIFO and the two reset inputs,
each one core period. The copy was read without an STA warning. The routed
case also reads ``constraints/tsa_func_scan.sdc`` unchanged, as the
back-end stages do, and the placed case reads the mode file alone, as
placement does. The port budgets are measured against the mean clock
arrival (``at_mean_arrival``), whose reference pin in the routed case is
``u_fft/u_stage[0].u_bf2ii/u_delay/line[719]`` for ``clk_core``, the pin
that release-2 chose.

Every path report prints ``[WARNING STA-1010] No common period was found
between clocks clk_core and clk_ddc``. It comes from the path search, not
from reading the constraints. A separate count in the placed case found 52
endpoints under the max delays and no path between the two clocks without
one.

3. Failing Endpoints
====================

``fast/group_endpoints.py`` gives each failing endpoint the first of the
causes below that fits.

==================  ============================================================
Cause               Rule
==================  ============================================================
crossing            a max delay bound, or launch and capture on different clocks
SRAM read           launched by an SRAM
port latency        a port path whose launch clock latency exceeds its capture
                    clock latency by at least the missing slack
wire                net delay at least 20% of the data path delay
logic depth         every other path
==================  ============================================================

The failing endpoints by unit and cause are listed below. Depth counts the
cells of the data path after the launching register.

=============  =============  =========  ==========  =========  ==========  ==========
Unit           Cause          Placed     Worst (ns)  Routed     Worst (ns)  Depth
=============  =============  =========  ==========  =========  ==========  ==========
u_fine         logic depth    32         -0.592      49         -0.416      20 to 43
u_formatter    logic depth    25         -0.090      5          -0.109      10 to 12
u_formatter    port latency   0          ·           30         -0.060      10 to 12
total                         57         -0.592      84         -0.416
=============  =============  =========  ==========  =========  ==========  ==========

No failing path is a crossing, an SRAM read or wire-bound. The largest
share of net delay on a failing path is 1.0% in ``u_fine`` and 4.4% in
``u_formatter``. Within the units, the endpoints fall into four groups.

=============================  ==============================  =========  ==========  =========  ==========
Group                          Endpoints                       Placed     Worst (ns)  Routed     Worst (ns)
=============================  ==============================  =========  ==========  =========  ==========
demodulator products           ``u_fine/u_demod/*_low``,       23         -0.555      25         -0.416
                               ``*_high``
NCO load                       ``u_fine/u_nco/sine``,          0          ·           13         -0.412
                               ``cosine``, ``phase``
CORDIC step                    ``u_fine/u_cordic/x``, ``y``,   9          -0.592      11         -0.370
                               ``z``
formatter ready                ``u_formatter/entry[*]``        25         -0.090      35         -0.109
=============================  ==============================  =========  ==========  =========  ==========

The worst slack of each kind of path, failing or not, is given below. Each
kind loses exactly 0.606 ns, the change of period, so nothing but the
period differs from the base reading.

=====================  ============  ============  ============  ============
Kind of path           placed        placed        routed        routed
                       7.272 ns      6.666 ns      7.272 ns      6.666 ns
=====================  ============  ============  ============  ============
register to register   +0.014        -0.592        +0.190        -0.416
input port             +0.516        -0.090        +0.497        -0.109
output port            +2.591        +1.985        +2.181        +1.575
SRAM read              +1.316        +0.710        +1.616        +1.010
SRAM input             +2.894        +2.288        +2.304        +1.698
clock gate enable      +4.068        +3.462        +2.516        +1.910
reset release          +3.280        +2.674        +3.294        +2.688
crossing               +5.114        +4.508        +4.915        +4.309
=====================  ============  ============  ============  ============

4. Missing Slack
================

The failing endpoints are counted below in bins of 0.1 ns of missing slack.

==============  =========  =========  ============  =========  =========  ============
Missing (ns)    Placed     u_fine     u_formatter   Routed     u_fine     u_formatter
==============  =========  =========  ============  =========  =========  ============
0.0 to 0.1      32         7          25            49         16         33
0.1 to 0.2      4          4          0             17         15         2
0.2 to 0.3      10         10         0             5          5          0
0.3 to 0.4      2          2          0             9          9          0
0.4 to 0.5      4          4          0             4          4          0
0.5 to 0.6      5          5          0             0          0          0
==============  =========  =========  ============  =========  =========  ============

5. Stream Ports and Clock Tree
==============================

The worst slack of each group of stream ports is given below.

==========================================  ============  ============
Ports                                       placed        routed
==========================================  ============  ============
``m_axis_tdata[*]``                         +2.021        +1.575
``m_axis_tvalid``                           +1.985        +1.869
``m_axis_tready`` (into ``u_formatter``)    -0.090        -0.109
``s_axis_tdata[*]``, ``tuser``, ``tvalid``  +6.195        +5.646
``s_axis_tready``                           +6.312        +6.363
==========================================  ============  ============

An ``m_axis`` output has 6.666 - 3.6 - 0.22 = 2.846 ns after the
reference's clock for its clock-to-output and wire. In the routed case the
reference's late arrival is 1.829 ns and the late arrivals at the port
flops are 1.911 to 1.935 ns, so the flops' clocks come 0.082 to 0.106 ns
later and leave 2.740 to 2.764 ns. The outputs use at most 1.167 ns
(``m_axis_tdata[41]``), so they pass by 1.575 ns. The ``s_axis`` ports are
timed against ``clk_ddc`` and did not change.

The latency of ``clk_core`` at its 8,750 register clock pins in the routed
case is listed below. The midway figure lies between the early and the
late arrival, as the port references measure it. The SRAM clock pins and
the clock gates are not among these pins.

==========================================  ============================
Figure                                      Value (ns)
==========================================  ============================
latency, midway, min / mean / max           1.553 / 1.742 / 1.886
latency, late arrival, min / max            1.630 / 1.980
reference pin, late arrival                 1.829
==========================================  ============================

The span is 0.333 ns, and the minimum, mean and maximum are those of the
sink list of release-2.

6. Worst Paths
==============

The lines below are from ``routed/worst_paths.rpt``, which holds the worst
path from each failing startpoint with its clocks expanded. Demodulator
product, the worst path:

.. code-block:: text

   Startpoint: u_fine/u_nco/sine[1]$_DFFE_PP_
   Endpoint: u_fine/u_demod/real_low[22]$_DFF_P_
        7    0.049    0.186    0.489    2.412 ^ u_fine/u_nco/sine[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
        2    0.056    0.737    0.706    4.953 ^ _57171_/X (sg13g2_xor2_1)
                                        8.412   data arrival time
                                        7.997   data required time
                                       -0.416   slack (VIOLATED)

NCO load:

.. code-block:: text

   Startpoint: u_fine/nco_start$_DFF_PN0_
   Endpoint: u_fine/u_nco/cosine[2]$_DFFE_PP_
        3    0.030    0.171    0.446    2.336 v u_fine/nco_start$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2    0.042    0.559    0.474    3.409 ^ _60164_/Y (sg13g2_a21oi_1)
        7    0.065    0.340    0.409    4.060 v place7408/X (sg13g2_buf_1)
        8    0.037    0.199    0.355    4.414 v place7407/X (sg13g2_buf_1)
                                       -0.412   slack (VIOLATED)

CORDIC step:

.. code-block:: text

   Startpoint: u_fine/u_cordic/step[0]$_DFF_PN0_
   Endpoint: u_fine/u_cordic/x[26]$_DFFE_PP_
        2    0.012    0.074    0.395    2.173 v u_fine/u_cordic/step[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        8    0.066    0.063    0.167    2.340 v place9280/X (sg13g2_buf_8)
                                       -0.370   slack (VIOLATED)

Formatter ready:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk_core)
   Endpoint: u_formatter/entry[475]$_DFFE_PP_
                      0.035    0.001    1.829 ^ u_fft/u_stage[0].u_bf2ii/u_delay/line[719]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                               3.600    5.429 v input external delay
        3    0.048    0.467    0.508    6.972 v _64562_/Y (sg13g2_nand2_1)
        8    0.038    0.204    0.390    7.362 v place6552/X (sg13g2_buf_1)
        8    0.039    0.207    0.322    7.684 v place6549/X (sg13g2_buf_1)
                      0.036    0.000    8.406 ^ u_formatter/entry[475]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                       -0.109   slack (VIOLATED)

7. Causes
=========

**Demodulator products.** The first register stage of the demodulator
holds, for each output, the sum of two partial products of a sample and a
coefficient half (for example ``real_low`` = I x c_low + Q x s_low). The
paths from the NCO's sine and cosine registers and from the window store's
``fine_data`` run through 29 to 39 cells, which take 5.5 to 6.0 ns with
their nets, and one ``xor2_1`` stage alone takes 0.706 ns. At 7.272 ns this was already
the worst path of the base (+0.190 ns). The likely fix is pipelining, with
a register between the partial products and their sum.

**NCO load.** ``nco_start`` selects the start phase as the table address,
and the quarter-wave lookup, the negation by quadrant and the sine and
cosine registers follow in the same cycle. The path has only 20 to 27
cells, but they average 0.27 ns because the path fans out through
``buf_1`` cells to 7 and 8 loads. The placement estimate read these paths
above zero, so they fail only after routing. The likely fix is pipelining
the lookup behind a registered address, which costs one cycle of the
handoff (20 of the 21 cycles are used).

**CORDIC step.** One iteration a cycle shifts ``x`` and ``y`` by the step
count and adds or subtracts them, so the path from ``step`` runs through
the shifter and a 27-bit adder (36 to 42 cells). The sign of ``y`` selects
the direction of the angle sum into ``z`` (28 and 29 cells). It is the
worst path at placement (-0.592 ns) and reads -0.370 ns in the routed
database. The likely fix is pipelining the iteration, with the shift
and the add in separate cycles, as long as the fine pass still ends
within its hop.

**Formatter ready.** ``m_axis_tready`` arrives 3.6 ns after the
reference's clock and goes through 10 to 12 cells to the D pins of the
output FIFO's entries, through ``buf_1`` cells that drive 8 loads each.
Inside the block it has 6.666 - 3.6 - 0.22 = 2.846 ns less the setup time
of about 0.37 ns. With propagated clocks the reference is launched late
(1.829 ns) and the entries are captured early (1.736 to 1.771 ns), which
costs another 0.06 to 0.09 ns. That difference covers the miss of 30 of
the 35 routed endpoints, but 25 endpoints fail with ideal clocks as well,
so the logic is the main cause. This path had +0.345 ns at 7.272 ns in the
tree stage's report (``reports/cts_timing.rpt`` of the base build) and
+0.497 ns with the sign-off extraction, which at 6.666 ns becomes
-0.109 ns. The likely fix is a
registered ready (skid buffer), so that ``m_axis_tready`` meets one flop.

The ``m_axis`` outputs, the ``s_axis`` ports, the SRAM reads, the
crossings and the running-maximum compare pass. The compare keeps
+2.178 ns at placement, above the reserve of 1.5 ns.

8. Not Checked
==============

Hold was not timed. A hold check within one clock does not depend on the
period, and the crossings have no hold check, so release-2's +0.061 ns
(fast corner) applies to the same database. Setup at the typical and fast
corners, the shift mode and the hand-off views were not timed, and the
sign-off command was not run.

The scan port budgets of 1.8 ns were kept as the base has them. A quarter
of the new period would be 1.67 ns. The placed case does not read them.

The wire share counts only the RC delay along the nets. The delay that a
long net adds to its driving cell is counted as cell delay, so a path can
be slowed by its wires and still have a low wire share. Maximum slew,
capacitance and fanout were not checked, because the period does not
change them.
