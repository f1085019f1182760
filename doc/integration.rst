..
   ==========================================================================
   integration.rst : notes for placing Waikato-TSA in the chip
   ==========================================================================

=================================
Waikato-TSA Integration Notes
=================================

1. Views
========

The block is delivered as a hard macro with the views below, all built by
``make views`` from the routed database.

==================  ==============================================
View                Use
==================  ==============================================
GDS                 layout, merged with the kit's cells and SRAMs
LEF                 abstract for the chip's placement and routing
Liberty             timing model at the slow and fast corners
Verilog netlist     gate simulation and equivalence
SPEF                parasitics at the slow and fast corners
SDC                 the block's constraints, one file per mode
==================  ==============================================

2. Boundary
===========

2.1 Outline and pins
--------------------

The die is a rectangle of 3:2, long side west to east. The sample stream,
``clk_ddc`` and ``rst_ddc_n`` are on the west edge (Metal3), the result stream
on the east edge (Metal3), and the test pins, ``clk_core`` and ``rst_core_n`` on
the south edge (Metal4). The north edge has no pins. The chip may route over
the block on TopMetal2 only.

2.2 Power
---------

VDD and VSS are the block's TopMetal1 stripes, which run south to north at
about 75 um pitch. The chip is expected to join them with TopMetal2 straps
running west to east across the block every 150 um or closer, VDD and VSS
alternating, so that each rail has a strap every 300 um, with a via array at
every crossing. The analysis places the VDD straps at y = 90, 390, 690 and
990 um and the VSS straps at y = 240, 540, 840 and 1140 um from the die's
south edge. The block's static IR
drop analysis feeds the grid at these crossings only, so a coarser strap pitch
raises the drop. The block's share of the chip's drop budget is 3% of the
supply on each rail.

3. Clocks and Resets
====================

``clk_core`` (137.5 MHz) and ``clk_ddc`` (80 MHz) are asynchronous. The block
holds all crossings inside, so the chip needs no constraint between them
beyond its own. Each reset is asserted asynchronously and released inside the
block, so the chip may drive them from any source without a synchronizer. In
shift mode both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high.

4. Timing at the Ports
======================

The port budgets below count from the mean clock arrival at the block's
registers. The chip must meet the complementary budget outside.

================================  ==========  ============  ==============
Ports                             Clock       Input delay   Output delay
================================  ==========  ============  ==============
``s_axis_tdata``, ``_tuser``,     clk_ddc     5.0 ns        ·
``_tvalid``
``s_axis_tready``                 clk_ddc     ·             5.0 ns
``m_axis_tdata``, ``_tvalid``     clk_core    ·             3.6 ns
``m_axis_tready``                 clk_core    3.6 ns        ·
================================  ==========  ============  ==============

Every stream port is registered next to its pin.
