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

The block exists in two revisions with the same outline, pins and power
grid (section 7). ``make views`` writes the views of one revision from its
routed database into the folder ``views`` of the run, named after the
revision (``NAME`` below is ``tsa`` or ``tsa_final``). The macro, cell and
module inside each view are named ``tsa`` in both revisions. The views are
the files below.

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``NAME.gds``               layout, a copy of the run's GDS, kit cells and SRAMs by
                           reference
``NAME.lef``               abstract for placement and routing (pins, obstructions)
``NAME.v``                 gate netlist without fill cells, no supply ports
``NAME_slow.lib``          timing model, slow_1p08V_125C (SRAM slow_1p08V_125C)
``NAME_typ.lib``           timing model, typ_1p20V_25C (SRAM typ_1p20V_25C)
``NAME_fast.lib``          timing model, fast_1p32V_m40C (SRAM fast_1p32V_m55C)
``NAME_slow.spef``         parasitics, max RC (capacitance x 1.12)
``NAME_fast.spef``         parasitics, min RC (capacitance x 0.88)
``NAME_typ.spef``          parasitics, nominal extraction
``NAME_func.sdc``          block constraints, functional mode
``NAME_shift.sdc``         block constraints, scan shift mode
=========================  ==============================================================

The parasitics come from one extraction with the OpenRCX rules of the kit
and the cut resistances of the technology LEF, as in the sign-off command.
The slow and fast files differ from the nominal one only in their
``*C_UNIT`` line. On route-7 the nominal file equals that of the sign-off
run (signoff-4) apart from its date.

Each Liberty model is written in an OpenROAD session with that corner alone,
from the block's functional constraints with no driving cell on
``clk_core`` and ``clk_ddc``. The run-time copies of those constraints stay
beside the views (``NAME_func_views.sdc``, ``NAME_shift_views.sdc``). The
two mode SDCs are written from them after extraction at the slow corner, so
their port budgets name the reference registers chosen there (section 4).

The view check of the project (``tests/check_views.py``) reads the views
back against the database. It passes all items on the route-7 views. A LEF
with one pin moved to the wrong edge or a Liberty model without one hold arc
fails it.

Release 1.0 is the commit tagged ``v1.0``. Its views are those that
``make views`` and ``make final-views`` write from the databases of run
release-2, which rebuilt both revisions from a clean checkout of the
release scripts. Those databases equal route-7 and route-f2 (and those of
release-1), and the view check passed on both revisions' views in that
run.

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
Clock         Frequency    Pin        Clock tree latency, slow corner (route-7, model)
============  ===========  =========  ==================================================
clk_core      137.5 MHz    south      0.94 to 1.71 ns
clk_ddc       80 MHz       west       0.43 to 0.59 ns
============  ===========  =========  ==================================================

In shift mode both clocks run at 25 MHz. The latencies are the Liberty's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

``rst_core_n`` and ``rst_ddc_n`` are active low. Each is asserted
asynchronously and released synchronously to the clock of its domain inside
the block (``tsa_reset_sync``). The chip may therefore drive them from any
source without a synchronizer. ``rst_core_n`` also clears the ``clk_ddc``
side through the reset synchronizer of that side. The release must reach the
synchronizer within one core period (7.272 ns), and the Liberty model states
that bound as a setup arc to each clock with no hold arc. After a reset of
either domain the block flushes its sample FIFO, and ``s_axis_tready`` rises
a few ``clk_ddc`` cycles after the later release. In shift mode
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
slack +0.190 ns and hold slack +0.061 ns over all corners and both modes,
and 0.143 ns of port skew (signoff-4). In shift mode every scan port and
``scan_en`` get a quarter of the 40 ns cycle (10.0 ns) on each side, and
the streams keep their functional budgets.

4.2 Using the Liberty models
----------------------------

The models hold a setup and a hold arc for every data input, a
clock-to-output table for every stream output, and the clock tree path of
each clock. The chip must time them with propagated clocks, because with
ideal clocks OpenSTA takes the clock tree path out of the clock-to-output
arcs. The view check compared each model with the timing of the block itself
(the same SDC and the SPEF of the corner) on route-7. The points below hold
for those models.

- The models carry no OCV derate, because write_timing_model leaves the
  constraints' derates aside. With the 5% derates the block reads up to
  0.198 ns worse on input checks and 0.095 ns later at the outputs than
  the slow model (0.081 and 0.043 ns at the fast corner). The chip must
  therefore derate the delay and check arcs of the macro in the same way as
  its other cells.
- Each output has one clock-to-output table, made from the latest path,
  which the chip also reads for hold. The block's derated earliest output
  is up to 0.180 ns earlier than the slow model's and 0.078 ns earlier than
  the fast model's, so the chip must keep that much extra hold margin at
  registers that capture the block's outputs.
- Without derates the models' input checks equal the block's to 1 ps, and
  their clock-to-output reads later than the block's by up to 0.047 ns
  (slow) and 0.019 ns (fast), because the model drives the net's lumped
  capacitance where the block's timer reduces the extracted RC net.
- The input checks include the delay of the assumed ``sg13g2_buf_4`` into
  each pin. Because the chip adds its driver as well, the models read that
  delay (at most 0.05 ns, on ``m_axis_tready``) pessimistic for setup and
  optimistic for hold.
- ``scan_en``, ``test_mode`` and ``scan_out`` have no arcs, since the
  functional mode holds the test pins low and ``scan_out`` is gated low by
  ``test_mode``. The shift mode has no Liberty model, and scan timing at
  the chip follows the budgets of section 4.1.
- The models list ``VDD`` and ``VSS`` as plain inputs without arcs. They
  must stay unconnected in the chip's netlist or be ignored by its tools.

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
25 MHz, so the longest chain (1,099 flops) shifts in 44 us. ``test_mode``
opens every clock gate, bypasses the reset synchronizers and enables the
``scan_out`` gates. Both pins must be held low in functional operation. No
chain ends on the first stage of a synchronizer. Every chain shifted a
pattern unaltered in the project's netlist simulation of route-7.

6. Sign-off Scope
=================

The sign-off command passed on route-7 (signoff-4 and signoff-5), on
route-f2 (signoff-f2) and on both again in release-1 and release-2 with
its release bars, but it does not judge everything. The DRC and LVS runs treat each SRAM as a black
box, and the insides of the SRAMs are left to the kit. Density was not
checked, and the fill of the chip must bring every layer over the block
within the density rules of the kit. Antennas at the SRAM edges are not
judged by any check, because the SRAM abstract carries no antenna gate area.
The flow places a diode at every SRAM input and at every gate that an SRAM
output drives. The command does not compare the Liberty models with the
layout, which the view check does within the limits of section 4.2.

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
netlist and SPEF. The views of the final revision from route-f2 pass the
view check, with LEF pins and size equal to those of the base. All other
figures in these notes are those of the base revision.
