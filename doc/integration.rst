=================
Integration notes
=================

These notes are for the team that places ``dismon`` in the analyzer SoC,
which carries four copies of it, one for each stereo input pair. The port
behaviour is in the interface specification and the design in the block
specification.

Outline and pins
================

The block is a rectangle of 221.02 x 139.32 um (about 1.6:1), long side
east-west, with its eight SRAMs in a row along the north edge. Pins are on
the edges that face their partners:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Partner
   * - west
     - ``s_axis_*`` (M4)
     - the scaler, which abuts the block
   * - east
     - ``m_axis_disp_*``, ``m_axis_rpt_*`` (M4)
     - the fabric port, across the die
   * - south, middle
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (M5)
     - clock, reset and test control

The block routes its signals on M2 to M7 and leaves M8 and M9 to its power
grid, whose M9 straps (1.6 um wide, 21.6 um pitch) are the ``VDD`` and
``VSS`` pins. The SoC's grid should land on those straps. The block's own
static drop limit is 3% per rail, so the SoC must keep the drop above the
block within its own share.

Timing at the boundary
======================

All port budgets count from the mean clock arrival at the block's
registers, at 941 ps in ``func`` and 10 ns in ``shift``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``s_axis_*``
     - 375
     - 375
   * - ``m_axis_disp_*``
     - 425
     - 425
   * - ``m_axis_rpt_*``
     - 515
     - 515
   * - ``rst_n``, ``scan_*``
     - 470
     - 470
   * - every port in ``shift``
     - 3000
     - 3000

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every
output to see 10 fF. Every port has a register next to it, with the two
exceptions that the interface specification names (``s_axis_tready`` and
the reset of the output ``tvalid`` flops), so the SoC sees one register
stage at each port.

Clocks, reset and test
======================

``clk`` is the only clock, with no divided or asynchronous clock inside, so
there is no crossing at the boundary. ``rst_n`` is synchronous and must be
low for at least 16 cycles. After it rises, ``s_axis_tready`` comes up
after 258 cycles, once the histogram banks are clear. ``scan_en`` must be
0 in functional operation. Scan shifts through 16 chains from
``scan_in[i]`` to ``scan_out[i]`` at 10 ns, with muxed-D scan flops that
have only an inverted output, so every stage of a chain inverts.

Idle copies
===========

Three of the four copies usually see no stereo input. With ``s_axis``
idle and the pipeline drained, the four root clock gates stop the front
ends, the window, the lanes and winner, and the histogram, and only the
input register, configuration, monitor, output FIFOs, reset copies and gate
enables stay on the free clock. The idle power target is at most 15% of the
full-load standard-cell power.

Configuration
=============

A copy starts from the reset configuration in the interface specification.
A configuration packet sent between frames applies from the next start of
frame. Software that changes limits mid-stream should send the packet in a
frame's blanking, after the frame's last line.

Views
=====

The hand-off views are built by ``make handoff`` from the repository into
``build/handoff/``: GDS, LEF, Liberty timing models at the SS and FF
corners, the final netlist, SPEF, and plain SDC of the ``func`` and
``shift`` modes with the port budgets already counted from the routed
tree's mean arrival. Each Liberty view is written in a session that holds
only its own corner, so that no delay of the other corner mixes in, and from
a copy of the constraints without the inputs' driving cell, which the model
would otherwise count into every arc. The SDC names one register clock pin
inside the block as the reference of the port budgets, so at the SoC level
the Liberty views carry the block's timing, and the SDC serves for timing
the block flat. The SRAMs are the kit's ``fakeram`` abstract models,
whose single timing view serves every corner, so timing through them is an
estimate and carries a 10% derate in the constraints.
