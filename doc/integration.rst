..
   ==========================================================================
   integration.rst : notes for placing Waikato-TSA in the chip
   ==========================================================================

=================================
Waikato-TSA Integration Notes
=================================

1. Macro and Views
==================

Waikato-TSA is delivered as one hard macro, ``tsa``, in IHP SG13G2. Its die
measures 1803.06 x 1202.04 um with the origin at the south-west corner, and
it uses Metal1 to Metal5 for signals and TopMetal1 for its supply pins.
TopMetal2 is left to the chip.

The block exists in two revisions (section 7) and a 150 MHz speed grade of
the base revision (section 8), all with the same outline, pins and power
grid. ``make views`` writes the views of one of them from its routed
database into the folder ``views`` of the run, named after it (``NAME``
below is ``tsa``, ``tsa_final`` or ``tsa_fast``; ``make final-views`` and
``make fast-views`` write the other two). The macro, cell and module inside
each view are named ``tsa`` in all three. The views are the files below.

================================  ==========================================================
File                              Content
================================  ==========================================================
``NAME.gds``                      layout, a copy of the run's GDS, kit cells and SRAMs by
                                  reference
``NAME.lef``                      abstract for placement and routing (pins with their
                                  antenna areas, obstructions)
``NAME.v``                        gate netlist without fill cells, no supply ports
``NAME_pg.v``                     gate netlist with ``VDD`` and ``VSS`` ports, every
                                  supply pin connected, fill cells and diodes included
``NAME_CORNER.lib``               timing model, functional mode, late arcs
``NAME_CORNER_early.lib``         timing model, functional mode, early arcs
``NAME_shift_CORNER.lib``         timing model, shift mode, late arcs
``NAME_shift_CORNER_early.lib``   timing model, shift mode, early arcs
``NAME_slow.spef``                parasitics, max RC (capacitance x 1.12)
``NAME_fast.spef``                parasitics, min RC (capacitance x 0.88)
``NAME_typ.spef``                 parasitics, nominal extraction
``NAME_func.sdc``                 block constraints, functional mode
``NAME_shift.sdc``                block constraints, scan shift mode
================================  ==========================================================

``CORNER`` is ``slow`` (slow_1p08V_125C, SRAM slow_1p08V_125C), ``typ``
(typ_1p20V_25C) or ``fast`` (fast_1p32V_m40C, SRAM fast_1p32V_m55C).

The parasitics come from one extraction with the OpenRCX rules of the kit
and the cut resistances of the technology LEF, as in the sign-off command.
The slow and fast files differ from the nominal one only in their
``*C_UNIT`` line.

Each signal pin of ``NAME.lef`` states its antenna areas on the pin's own
layer, taken from the routed database and the cells' LEF by
``flow/lef_antenna.py``. An input gives the gate area that its net reaches
inside the block, and an output gives the diffusion area of its driver. An
input with a diode on its net also gives the diode's diffusion area
(``rst_core_n``, and ``scan_en`` in the final revision). No output net
reaches a gate inside the block, and no port net reaches an SRAM pin.

Each signal pin also states the block's own wiring on its net as partial
areas in um2, one ``ANTENNAPARTIALMETALAREA`` for every routing layer and
one ``ANTENNAPARTIALCUTAREA`` for every via layer on which the net has
shapes. A metal area is the merged area of the net's routed wires, via
enclosures and patches on that layer together with the pin's own shape,
and a cut area is that of the net's via cuts. Cell pin shapes are not
counted, and each figure covers the whole net on its layer (section 13).
In the base the metal of one pin ranges from 3.3 um2 to 328.2 um2
(``test_mode``). ``tests/check_views_physical.py`` rebuilds the shapes
from the points, widths, vias and patches of each wire in the database and
requires every stated area to match within 0.000005 um2, with no layer
missing or added.

``NAME_pg.v`` holds the cells and signal connections of ``NAME.v``, plus
the fill cells, the ``VDD`` and ``VSS`` ports and every supply pin, for the
chip's LVS and power-aware simulation. The SRAM supplies appear under their
LEF names, escaped (``\VDD!`` and ``\VDDARRAY!`` on ``VDD``, ``\VSS!`` on
``VSS``). The kit's Verilog cell models have no supply ports, so
power-aware simulation needs cell models with supply pins.

The two mode SDCs are written at the slow corner from the block's
constraints without a driving cell on ``clk_core`` and ``clk_ddc``, so
their port budgets name the reference registers chosen there (section 4).
The run-time copies stay beside the views (``NAME_func_views.sdc``,
``NAME_shift_views.sdc``). The Liberty models are described in section 4.2.

The project's view checks
read every view back against the database (``tests/check_views.py``,
``tests/check_views_physical.py`` and ``tests/check_models.py``), and each
has bad cases in ``tests/cases`` that must fail: a LEF pin on the wrong
edge, a pin without its antenna area, a pin with a wrong partial metal
area and a missing partial cut area, a supply-aware netlist with one cell's
``VDD`` open, a model without one hold arc, an output without its early
arc, ``VDD`` listed as a signal pin, and models written without the
derates.

Release 1.5 is the commit tagged ``v1.5`` (92c988a). Its views are those
that ``make views``, ``make final-views``, ``make fast-views``, ``make
m1-views`` and ``make lp-views`` write from the databases of run
release-7, which rebuilt the five levels from a clean checkout. All view
checks passed on each level's views in that run, and every bad case failed
on its own item.

2. Pins
=======

2.1 Signal pins
---------------

Each signal pin is a rectangle 0.2 um wide and 1.0 um deep at the die edge.
The table below gives the pins of route-7 by edge. The exact positions are
in ``NAME.lef`` and are the same in both revisions.

=======  =========  ===========================================  ===================
Edge     Layer      Pins                                         Span (um)
=======  =========  ===========================================  ===================
west     Metal3     ``s_axis_tdata[31:0]``, ``s_axis_tuser``,    y 167.6 to 1036.6
                    ``s_axis_tvalid``, ``s_axis_tready``,
                    ``clk_ddc`` (y 596.82), ``rst_ddc_n``
east     Metal3     ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,   y 160.9 to 1041.2
                    ``m_axis_tready``
south    Metal4     ``scan_in[8:0]``, ``scan_en``,               x 917.8 to 1340.2
                    ``test_mode``, ``clk_core`` (x 1129.92),
                    ``rst_core_n``, ``scan_out[8:0]``
north    ·          none                                         ·
=======  =========  ===========================================  ===================

The south pins are placed in the gap between the SRAMs of the south row.
The chip must reach each pin on the layer of that pin from outside the die.
It may route over the block on TopMetal2 only.

2.2 Supply pins and the chip's straps
-------------------------------------

``VDD`` and ``VSS`` are the TopMetal1 stripes of the block. The stripes are
2.2 um wide and run south to north over the whole height at a pitch of
75.6 um, with their centres alternating (23 for VDD from x = 66.76 um and 24
for VSS from x = 28.96 um). The SRAM supplies (``VDD!``, ``VDDARRAY!``,
``VSS!``) are joined inside the block.

The chip is expected to join the stripes with TopMetal2 straps running west
to east across the block, VDD and VSS alternating every 150 um, with a via
array at every crossing. The static IR analysis of the block fed each rail
only at these crossings, taken as ideal supplies:

=======  =========================  ==============================
Rail     Straps at y (um)           Feed points
=======  =========================  ==============================
VDD      90, 390, 690, 990          92 (4 straps x 23 stripes)
VSS      240, 540, 840, 1140        96 (4 straps x 24 stripes)
=======  =========================  ==============================

At the workload's 145.6 mW the drop inside the block was 0.29% of the
supply (3.5 mV) on the worse rail (signoff-4). The share of the block in the
drop budget of the chip is 3% of the supply on each rail. The drop in the
chip up to the crossings comes on top of this, and a coarser strap pitch
raises the share of the block.

3. Clocks and Resets
====================

The two clocks are asynchronous. All crossings between them are held inside
the block, so the chip needs no constraint between them beyond its own. The
clocks are listed below.

============  ===========  =========  ==================================================
Clock         Frequency    Pin        Clock tree latency, slow corner (release-7, model)
============  ===========  =========  ==================================================
clk_core      137.5 MHz    south      0.98 to 1.80 ns
clk_ddc       80 MHz       west       0.50 to 0.60 ns
============  ===========  =========  ==================================================

In shift mode both clocks run at 25 MHz. The latencies are the Liberty's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the base, with
the derates and a clock edge of zero transition at the pin. The final
revision's are 0.90 to 1.78 ns (``clk_core``) and 0.51 to 0.61 ns
(``clk_ddc``).

``rst_core_n`` and ``rst_ddc_n`` are active low. Each is asserted
asynchronously and released synchronously to the clock of its domain inside
the block (``tsa_reset_sync``). The chip may therefore drive them from any
source without a synchronizer. ``rst_core_n`` also clears the ``clk_ddc``
side through the reset synchronizer of that side. The release must reach the
synchronizer within one core period (7.272 ns), and the Liberty model states
that bound as a setup arc to each clock with no hold arc. After a reset of
either domain the block flushes its sample FIFO, and ``s_axis_tready`` rises
10 or 11 ``clk_ddc`` cycles after the later release. In shift mode
(``test_mode`` high) the synchronizers are bypassed, and the tester must
release the resets with the clocks stopped.

4. Timing at the Ports
======================

4.1 Budgets
-----------

The port budgets below count from the mean clock arrival at the block's
registers. The block meets its side with the input and output delays
given. The chip must deliver each input no later than the input delay and
no earlier than the minimum after that mean arrival. It has the output delay
to capture each output before the next edge. Each stream port is registered
next to its pin.

================================  ==========  ==============  ==============
Ports                             Clock       Input delay     Output delay
                                              max / min (ns)  max / min (ns)
================================  ==========  ==============  ==============
``s_axis_tdata``, ``_tuser``,     clk_ddc     5.0 / 0.0       ·
``_tvalid``
``s_axis_tready``                 clk_ddc     ·               5.0 / 0.0
``m_axis_tdata``, ``_tvalid``     clk_core    ·               3.6 / 0.0
``m_axis_tready``                 clk_core    3.6 / 0.0       ·
``scan_in[7:0]``,                 clk_core    1.8 / 0.0       1.8 / 0.0
``scan_out[7:0]``
``scan_in[8]``, ``scan_out[8]``   clk_ddc     3.1 / 0.0       3.1 / 0.0
================================  ==========  ==============  ==============

A mid-size buffer (``sg13g2_buf_4``) drives every input and 10 fF loads
every output in the block's constraints. The uncertainties are 0.22 ns
(clk_core) and 0.40 ns (clk_ddc) for setup and 0.05 ns for hold. The
block was signed off with 5% OCV derates on cells and nets, with setup
slack +0.045 ns and hold slack +0.051 ns over all corners and both modes,
and 0.147 ns of port skew (release-7). In shift mode every scan port and
``scan_en`` get a quarter of the 40 ns cycle (10.0 ns) on each side, and
the streams keep their functional budgets.

4.2 Using the Liberty models
----------------------------

Each corner has a late and an early model of the same cell ``tsa``. They
carry the same setup and hold checks and clock tree paths, and they differ
only in each output's clock-to-output arc, which is the latest path in the
late model and the earliest in the early model. The chip reads both into
each corner, the late model for max and the early one for min.

.. code-block:: tcl

   read_liberty -max views/tsa_slow.lib
   read_liberty -min views/tsa_slow_early.lib

With scenes, the pair goes to ``define_scene`` as ``-liberty_max`` and
``-liberty_min``. A chip that reads only the late model takes the latest
clock-to-output for hold too, which is optimistic by up to the difference
between the two tables (up to 0.28 ns at the slow corner and 0.12 ns at
the fast one in release-3).

The models are written by ``flow/model.tcl`` and ``flow/liberty.py`` from
the block's own timing, with the constraints of the mode, the corner's
SPEF and the 5% OCV derates of sign-off. The figures are taken from the
block with no driving cell at its inputs and no clock uncertainty, because
the chip adds its own driver and its own uncertainty. Each arc is referenced
to the clock pin and tabulated as below. Values are rounded away from the
optimistic side (up for checks and late arcs, down for early arcs), after
a guard of 3 ps that covers the interpolation between table points.

=========================  ============================  ======================================
Arc                        Table                         Index points
=========================  ============================  ======================================
setup and hold checks      clock pin transition x data   0, 0.15, 0.4 ns x 0.01, 0.05, 0.1,
                           pin transition                0.2, 0.3, 0.5, 0.8, 1.5 ns
clock-to-output, late      clock pin transition x load   0, 0.15, 0.4 ns x 0.001 to 0.3 pF
and early, and output                                    (7 points)
transition
clock tree path, min and   clock pin transition          0, 0.15, 0.4 ns
max
=========================  ============================  ======================================

The chip must time the macro with propagated clocks, because with ideal
clocks OpenSTA takes the clock tree path out of the clock-to-output arcs.
The derates are already in the arcs, so the chip's own derates must not
reach the macro's delay arcs:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_cells u_tsa]
   set_timing_derate -late  1.0 -cell_delay [get_cells u_tsa]

No margin for the block is needed beyond that. The view check times a
wrapper that places the macro between registers on every port, with these
settings and no block netlist, in both modes at every corner. It compares
each port's slack at each edge with that of the block timed in the same
context (the wrapper's arrival and required times as the port budgets).
In release-7 the slack through the models was at most 0.0046 ns (base),
0.0047 ns (final revision and metal fix), 0.0053 ns (speed grade) and
0.0049 ns (low-power grade) below the block's own, and never above it
beyond 0.0005 ns of rounding, at all 2,772 compared port edges of each
level. The view check allows 0.020 ns below, and fails a model that reads
above. The differences come from the models' guard of 3 ps and the linear
interpolation between table points. The tables are written with
``scan_en`` and ``test_mode`` held at the mode's values and without a
transition, because the timer would otherwise add the transition of a held
input at every gate that it shares with the swept port. Models written without the
derates (slow corner, functional mode) read above the block at all 442
port edges, by 0.11 ns on ``m_axis_tdata[0]``, and fail the check.

The output pins carry no capacitance of their own, because the
clock-to-output tables count the block's net up to the pin. ``VDD`` and
``VSS`` are ``pg_pin`` groups with a ``voltage_map`` at the corner's
voltage, and every signal pin names them as its related power and ground
pins.

The shift models hold the checks of ``scan_in`` and ``scan_en`` and the
clock-to-output of ``scan_out`` at the 40 ns shift clocks, so that the chip
times its scan paths from them rather than from the budgets of section 4.1.
``scan_en`` is held at 1 by case analysis in the shift constraints, and its
checks are taken with the case analysis removed, because the chip switches
it between shift and capture cycles. ``test_mode`` has no arc in either
mode, because both modes' constraints hold it constant by case analysis.
The chip must hold it constant within each mode as well. A change of
``test_mode`` is not timed by the models.

The resets are bounded by one core period with no hold check in the
block's constraints (section 3). Their setup arcs give that bound against
the clock edge at the pin, which holds as long as the chip's clock has the
block's period and uncertainty.

5. Scan
=======

All flops are scan flops. The nine chains are stitched in the layout.
Because no chain mixes clocks, no lockup latch is needed. The lengths below
are those of route-7 (stitch report of the base run).

=======  ==========  ======  ==========  ===========
Chain    Clock       Flops   Input       Output
=======  ==========  ======  ==========  ===========
0        clk_core    1,099   scan_in[0]  scan_out[0]
1 to 7   clk_core    1,093   scan_in[n]  scan_out[n]
8        clk_ddc     591     scan_in[8]  scan_out[8]
total                9,341
=======  ==========  ======  ==========  ===========

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
25 MHz, so the longest chain (1,099 flops) shifts in 44 us. ``scan_en``
opens every clock gate. ``test_mode`` bypasses the reset synchronizers and
enables the ``scan_out`` gates. Both pins must be held low in functional
operation. No
chain ends on the first stage of a synchronizer. Every chain shifted a
pattern unaltered in the project's netlist simulation of route-7.

6. Sign-off Scope
=================

The sign-off command passed on route-7 (signoff-4 and signoff-5), on
route-f2 (signoff-f2), on both again in release-1 and release-2, on
release 1.1's databases in release-3, on the three levels of release 1.2
in release-4, on the four levels of release 1.3 in release-5 and on the
five levels of releases 1.4 and 1.5 in release-6 and release-7, each
release with its release bars, but it does not
judge everything. The DRC and LVS runs treat each SRAM as a black
box, and the insides of the SRAMs are left to the kit. Density was not
checked, and the fill of the chip must bring every layer over the block
within the density rules of the kit. The SRAM's LEF gives gate
areas for all of its inputs and diffusion areas for all of its outputs, and
the flow also places a diode at every SRAM input and at every gate that an
SRAM output drives (1,096 in route-7). The command does not compare the
Liberty models with the layout, which the view check does (section 4.2).

7. Revisions
============

The base revision ``tsa`` and the final revision ``tsa_final`` have the same
ports, outline, pin positions and power grid. The final revision adds the
second-peak record (type 4, interface description, section 4.4) to the
result stream. ``m_axis`` then carries three records for each admitted hop
instead of two, and a hop is admitted only with three free entries outside
the two reserved for replies. The second-peak record of a hop always follows
its peak record. Nothing else changes at the ports.

Both revisions use the macro name ``tsa``, so the chip picks one by linking
the files of that revision (``tsa.*`` or ``tsa_final.*``) and never both.
The view check compares the LEF pins of the final revision with those of the
base revision and fails on any difference. The final revision has separate
timing models, which must replace the base models together with its GDS,
netlist and SPEF. The views of the final revision and of the metal fix
from release-7 pass the view check, with LEF pins and size equal to those
of the base. The gate and diffusion areas of eight pins, and the partial
areas of 111, differ between the base and the final revision (and the
metal fix) of release-7. All other figures in these notes are those of the
base revision.

8. Speed Grade
==============

The speed grade ``tsa_fast`` is the base revision with ``clk_core`` at
150 MHz (6.666 ns), for a chip whose core clock runs faster than
137.5 MHz. It is a drop-in for the base revision: the outline, the pins
with their layers and their order along each edge, and the power grid are
the base's. The sign-off command's ``[frozen]`` check compares them with
the base's final database, ``make check-grid`` compares the supply wiring,
and the view check compares the LEF pins and size with the base's LEF.
``make fast-views`` writes its views under the name ``tsa_fast`` (files
``tsa_fast.*``), with the macro, cell and module named ``tsa`` as in the
other revisions. The chip links one revision's files and never two.

The speed grade computes the base's records and keeps its ports, clocks,
resets, scan chains and port budgets (section 4.1). ``clk_ddc`` stays at
80 MHz, and the crossings keep their bounds of one core period, now
6.666 ns. What changes for the chip:

- The models, SPEF and SDC are the speed grade's own. Its models are
  written with the clock at 6.666 ns and its constraints
  (``constraints/tsa_fast_*.sdc``), and must be read in place of the
  base's, with the same settings as in section 4.2.
- The block accepts up to 18.75 MS/s (32 samples in 256 core cycles) and
  delivers one spectrum every 256 core cycles (1.707 us).
- Each record leaves one cycle later after its FIFO entry, because a port
  register and a skid register sit between the output FIFO and
  ``m_axis``, and ``m_axis_tready`` reaches only those two registers. The
  output FIFO has six entries, and with the two registers the block still
  holds at most eight records. Admission and the reserve for replies count
  the two registers as entries in use, so hops are dropped under
  backpressure as in the base.
- The fine pass takes 15 cycles more, so a fine record comes later after
  its peak record. The interface description specifies neither latency.
- The NCO still runs 21 cycles after the last bin at most, 140.0 ns at
  150 MHz.
- Power at the workload is 160.6 mW against the base's 147.1 mW
  (release-7), 9.2% more at a clock 9.1% faster, and the static IR drop
  0.31% (3.8 mV).

The speed grade was signed off with setup slack +0.161 ns and hold slack
+0.030 ns over all corners and both modes, and 0.148 ns of port skew
(release-7). The worst port slacks at the slow corner in functional mode
are +0.644 ns on ``m_axis_tready`` and +1.431 ns on the ``m_axis``
outputs. runs/release-7.rst lists every corner and mode, its stream port
slacks, clock latency and skew, as printed by ``flow/record_figures.py``
from the sign-off folder. The clock tree of the speed grade is its own. In its slow model ``clk_core`` has a clock tree
latency of 0.92 to 1.75 ns and ``clk_ddc`` of 0.42 to 0.61 ns, against
0.98 to 1.80 ns and 0.50 to 0.60 ns in the base's, so a chip that balances
its tree against the block must use the speed grade's models.
The speed grade is not a revision of the final design, and it has no
second-peak record.

9. Metal Fix
============

The level ``tsa_final_m1`` is the final revision with one fix made in the
metal and via layers alone, on spare cells that the final revision carries
(specification, section 11). A chip that has the final revision's base
layers made can take it with new metal masks only. Its ports, pins, outline,
power grid and port budgets are the final revision's, and ``[frozen]`` of
the sign-off command holds its base layers, pins, pin order and outline
against the final revision's database.

Two things change at the registers, and nothing at the ports.

- ``DROP_COUNT`` clears when a read of it is taken, so that each read
  returns the hops dropped since the previous read of ``DROP_COUNT``, or
  since ``rst_core_n``. The count still saturates at 0xFFFF. The cycle
  rules are in the interface description, section 3.2.
- ``ID`` reads 0x7542, so that software can tell the fix from the final
  revision.

The identifier of each level is given below.

================  ========  =============================================
Level             ``ID``    Design
================  ========  =============================================
``tsa``           0x7541    base revision
``tsa_final``     0x7541    final revision, second-peak record
``tsa_fast``      0x7541    base revision at 150 MHz
``tsa_final_m1``  0x7542    final revision with the metal fix
================  ========  =============================================

The fix rewires 30 spare gates and one spare diode and adds, removes,
moves or resizes no cell (run metal-1). The layer-by-layer comparison of
its GDS with the final revision's finds the following masks changed, and
every other layer equal, including TopVia1 and TopMetal1.

==============================  ===========================================
Masks that change               Masks that stay
==============================  ===========================================
Metal1, Metal2, Metal3,         every base layer (Activ, GatPoly, Cont,
Metal4, Metal5, Via1, Via2,     implants, wells), TopVia1, TopMetal1
Via3, Via4
==============================  ===========================================

Its views are written under the name ``tsa_final_m1`` by
``make m1-views``, with the macro named ``tsa`` as in the other levels. The
LEF is the final revision's. The timing models change a little, because
the fix adds gates on the read path of the configuration replies, so the
chip must take the fix's models, netlist and SPEF together with its GDS.

10. Low-Power Grade
===================

The low-power grade ``tsa_lp`` is the base revision with the transform's
delay lines of 8 words and more built as four banks, each clocked only in
its own write cycles (low-power specification). It is a drop-in for the
base. The chip sees the base's ports, pins with their layers and order,
outline, power grid, registers, ``ID`` (0x7541), records, port budgets and
constraints. The ``[frozen]`` check holds outline, pins, pin order and
TopMetal1 against the base's final database, ``make check-grid`` compares
the supply wiring, and the view check compares the LEF pins and size with
the base's LEF. ``make lp-views`` writes its views under the name
``tsa_lp``, with the macro, cell and module named ``tsa`` as in the other
levels. The grade adds no macro, so its SRAMs and their places are the
base's.

What changes for the chip:

- Workload power is 83.62 mW against the base's 147.06 mW, in functional
  mode at the typical corner over the whole workload run (run dev-7). The
  clock network takes 29.78 mW of it, against 49.24 mW.
- The timing models, netlist and SPEF are the grade's own and must be taken
  together with its GDS. The bank gates stand on the root clock beside the
  stage gates, so the tree is as deep as the base's. ``clk_core`` reaches
  the registers 1.680 ns after the port at the slow corner (base 1.809 ns),
  and the port skew is 0.128 ns (base 0.147 ns), in run dev-7.
- The grade has 9,467 flops on its nine chains (base 9,341) and 29 clock
  gates, every one opened by ``scan_en``.

With the current RTL the grade was signed off in run release-7 of release
1.5, which rebuilt it to dev-7's stage hashes, with setup slack +0.079 ns
and hold slack +0.030 ns over all corners and both modes, and a static IR
drop of 0.15%.

11. Releases
============

Each release is a tagged commit whose levels were rebuilt from the RTL and
signed off by a release run with the release bars of the sign-off command.
Every level gave SIGNOFF PASS in the run named below, together with the
project's own checks (section 12). The tag stands on the run commit. A copy
of the repository that carries no tags finds each release by that commit.

=======  ====  ==========  =========  ========================  ==========
Release  Tag   Run commit  Run        Levels                    Own checks
=======  ====  ==========  =========  ========================  ==========
1.0      v1.0  4c95d58     release-2  tsa, tsa_final            13 passed
1.1      v1.1  911d44e     release-3  tsa, tsa_final            15 passed
1.2      v1.2  8cd3cca     release-4  tsa, tsa_final, tsa_fast  26 passed
1.3      v1.3  1961970     release-5  the four levels           35 passed
1.4      v1.4  6fd2a73     release-6  the five levels           44 passed
1.5      v1.5  92c988a     release-7  the five levels           45 passed
=======  ====  ==========  =========  ========================  ==========

11.1 Release 1.0
----------------

Release 1.0 (tag ``v1.0``) was signed off by run release-2 at commit
4c95d58 (runs/release-2.rst). That run repeated run release-1 at commit
a8874a6 with the same databases and figures. The base revision's figures in
release 1.2 are those of release-2, because the base rebuilt to release
1.0's databases in release-4 (section 13).

11.2 Release 1.1
----------------

Release 1.1 (tag ``v1.1``) delivered both revisions with their hand-off
views, which ``make views`` and ``make final-views`` write from the final
database of each (section 1). The views are build results and are not
committed. Release 1.1 changed the following from release 1.0.

- The Liberty models are written by ``flow/model.tcl`` and
  ``flow/liberty.py`` from the block's own derated timing in place of
  ``write_timing_model``, with early and late arcs, supply pins and a
  shift-mode model. The chip needs no margin of its own for the block
  (section 4.2).
- ``flow/lef_antenna.py`` adds the antenna areas to the LEF pins, and
  ``flow/netlist_pg.tcl`` writes the supply-aware netlist.
- The view checks read every new item back, a wrapper that times the macro
  between registers among them, and each has a bad case that must fail.
- The stitch stage stops on a constraint that names nothing. The extraction
  settings of the sign-off corners and the cut resistances are set in one
  file (``flow/extraction.tcl``), and the unused ``picture_width`` is gone.
- Each stage's netlist and DEF hashes are written into the build and
  compared with a recorded run (``make stage-hashes``, ``runs/stages/``).

The release was signed off by run release-3 (runs/release-3.rst), whose
last pass ran at commit 911d44e. The commits after 911d44e change the
README, the integration notes and the records only. From a clean checkout
``make -j 2 signoff RELEASE=1`` took 61 minutes for the two levels in
release-3. The final revision's figures in release 1.2 are those of
release-3.

11.3 Release 1.2
----------------

Release 1.2 (tag ``v1.2``) adds the speed grade ``tsa_fast`` to the two
revisions, with its own views (``make fast-views``). In run release-4
(runs/release-4.rst, commit 8cd3cca) ``make -j 2 signoff RELEASE=1`` from a
fresh clone with an empty ``build/`` rebuilt the three levels from the RTL
to the GDS and signed them off in 97 minutes on 15 cores. All 26 own checks
passed, the readback of each level's views among them (``make signoff: ALL
PASSED``). The base RTL was frozen at 2eecdab, the final patch unchanged
since 1f977f2 and the speed grade patch unchanged since c7be2c3. The final
revision rebuilt to release 1.1's databases. The base rebuilt to release
1.0's, because its stitch stage breaks a few ties at random
(runs/repro-2.rst). Release 1.2 changed the following from release 1.1.

- The speed grade was added, with the RTL patch, its constraints, settings
  and sign-off configuration, and the make targets ``fast-place`` to
  ``fast-gds``, ``fast-views``, ``fast-ci-flow``, ``fast-formal`` and
  ``fast-stage-hashes``.
- ``make signoff`` and ``make test`` cover the three levels side by side.
- The views and models take each level's constraints by their stem
  (``VIEWS_CONSTRAINTS``), so the speed grade's models are timed at
  6.666 ns.
- ``make fast-formal`` proves the speed grade formatter's admission rule and
  covers the two survivors of its mutant check.
- The base and final revisions' RTL, bench and flow scripts are those of
  release 1.1.

11.4 Release 1.3
----------------

Release 1.3 (tag ``v1.3``) adds spare cells to the final revision and the
metal fix ``tsa_final_m1`` (section 9), and every level now rebuilds to one
database. In run release-5 (runs/release-5.rst, commit 1961970) ``make -j 2
signoff RELEASE=1`` from a fresh clone with an empty ``build/`` and an
empty ``HOME`` rebuilt the four levels and signed them off in 103
minutes on 15 cores. Each level's stage hashes equalled those of the
development build dev-6 at every stage (base 21, final revision 25, speed
grade 23, metal fix 3 results), and all 35 own checks passed.
Release 1.3 changed the following from release 1.2.

- The mirroring step of the place, stitch, tree, hold and route stages is
  decided in an OpenROAD session of its own (``flow/mirroring.tcl``), so a
  stage repeated on one database gives one result (runs/repro-3.rst). The
  base and the speed grade rebuild to release-4's databases, so their
  figures and views are release 1.2's.
- The final revision has 931 spare cells in 49 clusters (specification,
  section 11), placed by the stage ``5_0_spares`` after placement. Its
  databases, figures and views differ from release 1.2's: setup +0.193 ns
  and hold +0.040 ns, 150.7 mW, 55.04% utilization. Its ports, pins,
  outline and grid are unchanged (``[frozen]`` and ``check-grid``).
- The level ``tsa_final_m1`` is new: its RTL patch, bench patch, vectors,
  sign-off configuration and locked limits, the metal fix stage
  (``make m1-metal``) and its checks.
- A release rebuild must equal the recorded development build at every
  stage (``compare_stages.py --exact``), and ``make signoff`` runs the
  sign-off command on two levels at a time, for memory.
- The README is cut to what the design is, its results and its use; the
  release history and the table of own checks are in these notes.

11.5 Release 1.4
----------------

Release 1.4 (tag ``v1.4``) adds the low-power grade ``tsa_lp`` (section 10)
to the four levels of release 1.3. In run release-6 (runs/release-6.rst,
commit 6fd2a73) ``make -j 2 signoff RELEASE=1`` from a fresh clone with an
empty ``build/`` and an empty ``HOME`` rebuilt the five levels and signed
them off in 139 minutes on 15 cores. Each level's stage hashes equalled
those of its development build at every stage (base 21, final revision 25,
speed grade 23 and metal fix 3 results against dev-6, low-power grade 23
against lp-2), and all 44 own checks passed. The four levels of release
1.3 rebuilt to the same databases, so their figures and views are
unchanged. Release 1.4 changed the following from release 1.3.

- The level ``tsa_lp`` is new: its RTL patch (``eco/tsa_lp.patch``), its
  level settings, sign-off configuration and locked limits, the make
  targets ``lp-eco`` to ``lp-gds``, ``lp-views``, ``lp-ci-flow``,
  ``lp-formal`` and ``lp-stage-hashes``, and the low-power specification
  (``doc/low_power.rst``). It draws 82.95 mW on the workload against the
  base's 145.6 mW.
- The base scripts read a level setting (``LEVEL`` in
  ``flow/config.tcl``), and each level states its differences in
  ``flow/levels/``. The overrides of the final revision and the speed
  grade are gone, and their databases are unchanged (runs/levels-1.rst).
- The tree stage splits the loads of a clock buffer above a fanout of 8,
  which acts only on the low-power grade.
- The LEF pins carry partial metal and cut areas by layer (section 13 for
  their limit), and the view checks read them back.
- Survivor 28 of the final revision and the metal fix is proved invisible
  (section 12.4).
- ``make signoff`` and ``make test`` cover the five levels.

11.6 Release 1.5
----------------

Release 1.5 (tag ``v1.5``) holds the repaired sample FIFO and the layouts
that followed from it. In run release-7 (runs/release-7.rst, commit
92c988a) ``make -j 2 signoff RELEASE=1`` from a fresh clone with an empty
``build/`` and an empty ``HOME`` rebuilt the five levels and signed them
off in 162 minutes on 15 cores. Each level's stage hashes equalled those
of the development build dev-7 at every stage (base 21, final revision 25,
speed grade 23, metal fix 3 and low-power grade 23 results), and all 45
own checks passed. Release 1.5 changed the following from release 1.4.

- The sample FIFO's write enable (``input_valid``) has no reset, so the
  FIFO memory and both pointers always take the same write (design review,
  SR-3). ``make check-sample-fifo-reset`` proves it at every level and
  fails on the old FIFO.
- The five levels were laid out again (run dev-7). Their figures are in
  the README and runs/release-7.rst: setup +0.045 ns (base), +0.014 ns
  (final revision), +0.161 ns (speed grade), +0.012 ns (metal fix) and
  +0.079 ns (low-power grade).
- The route stage's setup repair on the global-route estimate inserts no
  buffer, and the repair stage on the routed database works in rounds,
  each judged on its own extraction (section 13).
- The model writer leaves the ports held by case analysis out of its
  transition sweeps (section 4.2). The base's shift-mode model of
  ``rst_core_n`` read 0.0217 ns below the block before, over the view
  check's bound.
- The stage-hash records of dev-7 are the reference of a release rebuild.

12. Checks Beside the Sign-off Command
======================================

The sign-off command is the installed ``signoff``. Only its SIGNOFF PASS
counts as signed off, and the project writes no copy or test of its checks.
The project's own checks below cover what the command does not judge. The
last column names the bad cases in ``tests/cases`` that a check must fail
on.
``make signoff`` runs every check on each level it applies to. The scan,
four-state, floorplan, grid and view checks of the final revision and the
speed grade run on their repaired databases, and those of the metal fix on
its fixed database.

=======================================  =================================  ==============================
Check                                    Make target                        Fails on (tests/cases)
=======================================  =================================  ==============================
Scan shift through every chain           ``check-scan SCAN_DB=...``         a cut chain link, a tied scan
                                                                            enable
Four-state simulation after each reset   ``check-xprop XPROP_NETLIST=...``  an output FIFO flag without
                                                                            reset
Floorplan, pins, keep-outs, utilization  ``check-floorplan``,               a turned SRAM, a far capture
                                         ``final-ci-flow``,                 flop
                                         ``fast-ci-flow``
Spare cells: number, mix, reach          ``check-final-floorplan``          a deleted spare cluster
Spare flops on no chain                  ``check-scan-spares``              a spare flop whose scan enable
                                                                            is on ``scan_en``
Masks that the metal fix changes         ``check-m1-layers``                an added Activ box
Constraints on the placed design         ``check-flow``,                    a constraint that names
                                         ``final-ci-flow``,                 nothing
                                         ``fast-ci-flow``
Stitching guards                         ``check-stitch``                   a chain ending on a first
                                                                            stage, a flop left out
Supply wiring against the base           ``check-grid``                     a moved SRAM strap
Hand-off views read back                 ``check-views``,                   a pin on the wrong edge, a pin
                                         ``check-views-boundary``,          without antenna area, a wrong
                                         ``check-views-fast``,              partial metal area, a cell
                                         ``check-views-m1``                 with VDD open, a missing hold
                                                                            arc, a missing early arc, VDD
                                                                            as a signal pin, models
                                                                            without the derates
Stage hashes against a recorded run      ``stage-hashes``,                  a missing stage or an unparsed
                                         ``final-stage-hashes``,            line; with ``--exact``, one
                                         ``fast-stage-hashes``,             changed hash
                                         ``m1-stage-hashes``,
                                         ``lp-stage-hashes``
Surviving mutants proved invisible       ``check-mutant98``,                a visible mutant in the miter;
                                         ``check-final-mutants``,           for the metal fix, a changed
                                         ``check-m1-mutants``               peak search
DROP_COUNT of the metal fix              ``m1-formal``                      a read cleared while a peak
                                                                            waits, no saturation, a reset
                                                                            to 1, a reply beside a waiting
                                                                            peak (``m1_*.sed``)
Banked delay lines of the low-power      ``lp-formal``                      a line that reads the bank
grade equal shift registers                                                 being written
                                                                            (``lp_read_same_bank.sed``)
Held fine record meets no second peak    ``check-fine-second``              a fine record waiting for a
                                                                            free FIFO head
Survivor 28 proved invisible (12.4)      ``check-fine-second-proof``        a fine record waiting for a
                                                                            free FIFO head, the survivor
                                                                            without the record times, pass
                                                                            starts 257 cycles apart, fine
                                                                            records within 164 cycles
Sample FIFO across either reset          ``check-sample-fifo-reset``        a write enable cleared
                                                                            asynchronously
                                                                            (``sample_fifo_async_enable.sed``)
Speed grade formatter proofs             ``fast-formal``                    a port fed from the FIFO head,
                                                                            survivor 90 (a hop admitted
                                                                            beyond the rule), a patch that
                                                                            changes the peak search or the
                                                                            FFT
=======================================  =================================  ==============================

``make fast-formal`` proves the record order and the admission rule of the
speed grade's formatter, and checks that the proof of the base's survivor 98
applies to the speed grade's survivor 101 (speed grade specification,
section 6.3).

12.1 Boundary of the final revision
-----------------------------------

The final revision is the base RTL and bench with ``eco/tsa_final.patch``.
Make applies the patch to a copy under ``build/tsa_final`` and stops if it
does not apply exactly. ``rtl/``, ``design.json`` and the base flow scripts
stay as frozen, so make rebuilds the base database. The final revision runs
the base synthesis, scan, floorplan and grid scripts, and its outline, rows,
SRAM placements, pins and grid are therefore those of the base. Every
stage reads the level setting ``LEVEL`` in ``flow/config.tcl``, which
names the level's settings file under ``flow/levels/``. The final
revision's file (``flow/levels/tsa_final.tcl``, with the wire capacitance
of the sign-off corners in ``eco/flow/rc.tcl``) states all that it
changes. Its stages end with a repair stage on the sign-off extraction of
the routed database (``eco/flow/repair.tcl``).

The boundary is compared by the ``[frozen]`` check of the sign-off command
in ``signoff/tsa_final.toml``. It starts at the final database of the base
and keeps the pins, their order along each edge, the outline and the
TopMetal1 layer (the stripes of the grid and the supply pins). It passed 4
of 4 items in signoff-f2 and again in release-1, release-2 and release-3.
Some supply wiring cannot be told from signal wiring by ``[frozen]`` (the
Metal5 straps over the SRAM rows, the via stacks and the Metal1 rails).
That wiring is compared by ``make check-grid``, which found every supply
shape and pin of route-f2 as in route-7 (21 items, again in release-1 to
release-3). The LEF pins and size of the final revision equal those of the
base (``make check-views-boundary``).

12.2 Boundary of the speed grade
--------------------------------

The speed grade is built the same way from ``eco/tsa_fast.patch``, which
may change files under ``rtl/`` only and leaves the bench as it is. Its
synthesis runs the base script at the 6.666 ns target, and its scan,
floorplan and grid stages are the base scripts. Its settings file
(``flow/levels/tsa_fast.tcl``) names its own constraint files
(``constraints/tsa_fast_*.sdc``), which every stage reads in place of the
base's. It ends with the final revision's repair stage. The low-power
grade runs the base scripts in the same way with ``flow/levels/tsa_lp.tcl``,
which changes only the floorplan check's utilization band, and ends with
the same repair stage. In release-4 its ``[frozen]`` check
against the base's final database passed 4 of 4 items, ``make check-grid``
21 items against the base, and its LEF pins and size equal the base's
(``make check-views-fast``).

12.3 Continuous integration
---------------------------

``.ci/run`` checks the tools and calls ``make test``. That target runs the
model checks and the vector currency and applies the patches of the final
revision, the speed grade, the metal fix and the low-power grade. It then
runs the following side by side as separate processes: each of the five
levels' lock, design, bench and coverage, each level's mutants (one at a
time within a process), the base, final, speed grade and low-power flows
through placement with their checks and ``signoff run --early``, the metal
fix's ``--early`` run on its synthesized netlist, the four-state checks of
the base and the low-power grade, the formal checks, survivor 28's bench
check and proof in a chain of their own, and the sample FIFO's reset check
in another. On a clean clone of commit aee3324 with an empty ``HOME``,
``.ci/run`` gave "28 passed, 0 failed" in 17 min 18 s, with a layout build
beside it. On a clean clone of commit
f325095 with an empty ``HOME``, ``.ci/run`` gave "27 passed, 0 failed" in
11 min 59 s on an otherwise idle machine. With survivor 28's checks on the
formal chain it had taken 22 min 1 s (commit 7dfc459, with a build of the
low-power grade beside it). The first run with the new chain (commit
53e26db) failed ``fine_second``: two makes side by side wrote and removed
one temporary digest file of the final revision. Since f325095 each make
writes a digest through a file of its own; twelve makes of ``eco`` side by
side failed 51 of 60 times before and 0 of 60 after.

12.4 Fine record and second-peak record
---------------------------------------

The formatter of the final revision takes a held fine record in the first
cycle without a peak or second-peak record. Survivor 28 of the mutant check
holds ``second_valid`` at 0 in that rule (``fine_take``, line 91 of
``tsa_formatter.sv`` in the final revision and line 93 in the metal fix).
It can change an output only in a cycle in which a fine record is held and
a second-peak record arrives. ``make check-fine-second-proof`` proves that
no such cycle occurs and that the survivor's formatter equals the final one
at every port. The proofs start from a core reset with ``scan_en`` low, and
allow any later reset, flush, sample stream and backpressure.

The formatter's proof rests on the times of the records after the peak
record of their hop, which also starts the hop's fine pass. Each time is
proved on the units that produce it, with the results of the other tasks as
its only assumptions. The tasks of ``tests/formal/tsa_fine_second.sby`` are
listed below. Each is proved by k-induction at depth 3 (4 for ``bins``).

==========  ==========================  ===========================  ==============================
Task        Units                       Assumes                      Proves
==========  ==========================  ===========================  ==============================
bins        transform                   nothing, from any state      the bin stream rules
peak        peak search                 the bin stream rules         second-peak record 16 cycles
                                                                     after the peak record, pass
                                                                     starts at least 256 cycles
                                                                     apart
primed      window store, window,       nothing                      writer primed at every pass
            transform, peak search                                   start
fine        fine stage, window store    pass starts at least 256     fine record 150 to 236 cycles
                                        cycles apart, writer primed  after its pass start
formatter   formatter                   the record times             no fine record held in a cycle
                                                                     with a second-peak record
survivor    formatter, survivor 28      the record times             equal outputs
==========  ==========================  ===========================  ==============================

A fine pass without a stall gives its record 150 cycles after its start
(128 reads, the read latency, the sums and 14 CORDIC steps). A read stalls
behind a write to its bank or behind the transform reader. While the writer
is primed it writes at most 32 samples a frame, and a pass holds at most one
frame start, so at most 63 writes fall within a pass. A stall behind the
reader leaves the fine reader one bank behind it, and three write stalls
must follow before it can stall behind the reader again. A pass therefore
stalls at most 86 times (63 behind writes and 23 behind the reader), and its
record comes at most 236 cycles after its start, before the next pass
starts. The second-peak record of a pass comes 16 cycles after its start,
long before its fine record.

Each run must also see the four cases below fail on the named assertion.
The last two show that frames back to back and stalled fine reads remain
possible under the assumptions. The step is that of the counterexample,
counted from the reset.

==============  ============================================  ================  ========
Case            Change                                        Fails on          Step
==============  ============================================  ================  ========
head_wait       the held fine record also waits for a free    ``held_apart``    167
                FIFO head (``fine_second_head_wait.sed``)
survivor_open   survivor 28 without the record times          ``outputs_held``  3
peak_tight      pass starts asked 257 cycles apart            ``starts_apart``  532
fine_late       fine records asked within 164 cycles          ``record_timed``  294
==============  ============================================  ================  ========

The metal fix differs from the final revision only in the formatter and the
configuration decoder. The target compares every other file that the
proofs read and runs the formatter's tasks on the metal fix's formatter.
It took 5 min 54 s, of which ``fine_late`` took 5 min 34 s on one core
beside the rest. ``make test`` runs the target with the formal checks, and
``make signoff`` with the final revision's proofs.

13. Open Points
===============

``signoff/pending`` lists no sign-off row, and nothing of any level is
waiting on a miss. The points below are open or rest on less than a check.

- Base survivor 98 and final survivors 101 and 106 of the mutant check are
  proved invisible at the outputs of the peak search (``make
  check-mutant98``, ``make check-final-mutants``), 106 only from a reset.
  Final survivor 28 (the fine record of the formatter held back in a cycle
  with a second-peak record) and the metal fix's survivor 28 are proved
  invisible at the formatter's outputs from a reset, with ``scan_en`` low
  (``make check-fine-second-proof``, section 12.4). The proof rests on the
  timing proofs of the peak search and of the fine stage with the window
  store, which the target runs itself. ``make signoff`` runs it with the
  final revision's proofs.
  The monitor of ``make check-fine-second`` still counts such cycles in the
  12 runs of the final bench, and at commit 2825326 it found none among
  1,300 second-peak and 1,256 fine records, the nearest 114 cycles apart.
  The speed grade's survivors 90 and 101 are treated in the speed grade
  specification, section 6.3. The metal fix has the final revision's
  survivors 28, 101 and 106. Its peak search is the final revision's file,
  which ``make check-m1-mutants`` compares before it runs the final
  revision's proofs.
- ``make check-sample-fifo-reset`` is bounded. It checks that no stale
  entry reaches the core within 64 steps of power-up (about 32 core
  cycles), which covers the power-up flush, a stream, a reset of either
  side just before an edge and the core taking words after the flush that
  follows. An unbounded proof of the same model (``abc pdr``) had not
  converged after 20 minutes. The model gives each register its own view of
  the registers that a reset clears, but not a glitch inside one register's
  input logic from two paths of one cleared register.
- The registers without a reset that a core reset reaches through a
  cleared register (the transform's delay lines, the window and spectrum
  SRAMs, the fine stage, the formatter, about 90 groups that a netlist scan
  listed) are rewritten before their valid flags are set again. That rests
  on reading the RTL (design review, SR-3). It also assumes that an SRAM
  access that violates its own setup or hold at the reset changes only the
  addressed words and the output register.
- The RTL comparison of the command rests 148 of 29,154 compare points
  (base), 284 of 30,080 (final revision; 283 in the metal fix), 186 of
  29,876 (speed grade) and 148 of 29,532 (low-power grade) on random cycles
  in run dev-7. The final configuration also lists ``u_peak.rank_valid[0]``,
  which synthesis keeps as the constant 1, under ``[[retimed]]``
  (runs/signoff-f1.rst). The speed grade's lists the NCO table address
  ``phase[13:8]``, which synthesis moves into the table's read port
  (runs/fast-4.rst).
- The Liberty models are the project's own (section 4.2). A change of
  ``test_mode`` is not timed by them, and their reset arcs hold only for a
  chip clock with the level's period and uncertainty. The view check's
  wrapper times a port captured by both clocks from ``clk_core`` alone.
- In one of the twelve model sessions of release-3's second pass, OpenSTA's
  path search found no path from the resets and scan inputs, and the
  readback failed on the 21 missing arcs. The same session run again found
  them all. The cause in the tool is not known. The model writer now adds
  the arcs of ``write_timing_model`` to those of its search and falls back
  to the port's own slack, and the readback still fails on a missing arc.
  In release-4 the 18 model sessions of the three levels needed neither.
- The partial areas of the LEF pins cover the whole port net on each
  layer, including wire that is joined to the gates only through a higher
  layer. Summed over the layers and divided by the gate area, they
  exceed the cumulative ratio of 200 on three to six inputs without a diode
  at every level (in the base ``m_axis_tready`` at 346 and
  ``s_axis_tdata[2]`` to ``s_axis_tdata[6]``). The block's own check,
  which counts only the area joined to each gate as each layer is made,
  finds none (``m_axis_tready`` at 43 on Metal3). A chip check that sums
  the partial areas of every layer would report these pins. The area joined
  to the pin as each layer is made is not computed.
- Every level rebuilds to one database since the mirroring step is decided
  in a session of its own (``flow/mirroring.tcl``, runs/repro-3.rst).
  Before that, the base's stitch stage broke a few ties differently from
  run to run on the same database (runs/repro-2.rst), and the speed grade's
  placement in release-4 departed from fast-4's for the same reason. The
  base now rebuilds to release 1.0's databases, which release-4 also gave.
  The tags of releases 1.0 to 1.2 keep the earlier scripts, so a build at
  the tag of release 1.1 can still give either of the base's two
  databases. The proof of exact rebuilds is a release run that repeats the
  development build's stage hashes at every level (section 11).
- The metal fix's synthesized netlist, which only the checks read, has 112
  logic cells more than the final revision's, in the transform and the
  fine pass that the patch leaves alone (runs/dev-6.rst). The cause in
  synthesis was not traced.
- No bench case of the metal fix reaches DROP_COUNT's saturation, which
  needs 65,535 dropped hops (about 16.8 million cycles). The hold at
  0xFFFF and its clear by a read are proved on the patched formatter from
  any count by ``make m1-formal`` (specification 12.4), not simulated.
- The spare flip-flops are on no scan chain. A fix that uses one leaves it
  outside the scan test unless the fix also links it into a chain
  (specification 11.4). The metal fix of ``tsa_final_m1`` uses none.
- The handoff assertion of the base RTL would also pass a handoff one cycle
  longer than the limit (design review, FG-1). The bench runs show
  ``nco_start`` in cycle 20 of the step table every time, which is the
  limit. The speed grade's assertion holds it to exactly cycle 20.
- The repair stage on the routed database resizes cells, swaps pins and
  removes buffers, and inserts buffers only for hold, because buffering
  for setup there stopped on the router's data (RSZ-0074) or crashed.
  Where the router's tree of a net misses loads, the stage holds the net
  and its driver, and removes the net's buffers on a failing path in its
  next round, before the global routes load. The estimates of the edited
  nets read up to 0.16 ns better than their extraction, so each round is
  judged on its own extraction and the next round's margin adds the error.
  The final revision took three rounds in run dev-7 (runs/dev-7.rst). The
  route stage's setup repair inserts no buffer either, since on the global
  route estimate it strung rebuffer chains.
- A release run leaves the kit's extra DRC rules out above 10,000 cells, so
  the release runs ran the main deck only. For release 1.5 the command's
  DRC alone ran the main and extra rules on the five GDS files of run
  release-7 and found no marker (runs/release-7.rst, section 6).
- The speed grade's synchronizers have 0.606 ns less resolution time than
  the base's. No metastability data of the kit's flops is at hand, so their
  failure rate is not quantified (speed grade specification, section 7).
- An earlier clean-clone run of ``make test`` once failed the mutant check
  when the parallel runner of the command could not start a bench script
  ("Text file busy"). Its output was not kept, so the cause is not known.
  Since then two parallel mutant runs have passed (runs/signoff-5.rst), and
  CI keeps one mutant at a time within the process of each level.
- The setup slack is thin in release-7: +0.014 ns in the final revision
  and +0.012 ns in the metal fix, on the demodulator's carry path
  (``u_fine/u_demod/real_high``), and +0.045 ns in the base. The low-power
  grade read +0.053 ns on a demodulator path in lp-2 and +0.079 ns in
  release-7. These paths move with each placement of the same RTL.
- The fanout split of the tree stage acts only on the low-power grade. In
  the other levels no clock buffer has more than 8 loads after the tree,
  and their tree databases are unchanged (runs/levels-1.rst).
- The slacks of the banked lines in the low-power specification, section
  4.1, were read by OpenSTA on lp-2's database with the sign-off run's
  parasitics. The sign-off command judged the whole block.
