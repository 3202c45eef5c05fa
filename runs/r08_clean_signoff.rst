..
   ==========================================================================
   r08_clean_signoff.rst : first make signoff from a clean checkout
   ==========================================================================

==============================================
r08: make signoff from a clean checkout
==============================================

1. Run
======

``make signoff RECORD=1`` ran on a clean clone of commit c62fdd3 with an
empty HOME: synthesis, layout to GDS (8 minutes at 8 threads, the routed
DEF equal byte for byte to the one built in the working tree), the
hand-off views and the sign-off command. The layout is that of record r07,
with the shift-mode reset constraints and the port buffers. The run was
stopped after 26 of the command's checks had reported, with DRC and LVS
still running, because the clocks check had already failed on the layout
and its fix (record r09) needed a new one.

2. Results
==========

Every check that reported passed except clocks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 371 s
   PASS  slack        45 of 45 items passed, 386 s
   PASS  ir           2 of 2 items passed, 956 s
   FAIL  clocks       20 of 22 items passed, 737 s
           fail slew/func/tt_025C_1v80: 408.24 ps (at most 150),
             u_vc_buffers.g_rx[3].u_rx_ram.rd_data[6]$_DFF_P_/CLK; 4 of 9461 pins over
           fail slew/shift/tt_025C_1v80: 408.24 ps (at most 150), ...

The checks that passed were lock, design, size, bench, structure, coverage,
crossings, equiv, parasitics, electrical, grid, slack, macros, antenna,
corners, gatesim, power, constrained, exceptions, sdc, mutants, placement,
rtl, ir and routing. The port buffers of r07 cleared the 53 unbuffered
ports of r06, and the shift-mode reset constraints cleared its recovery and
setup misses (setup +1.458 ns and hold +0.075 ns over both modes and all
corners, from the same layout by an ``--only`` run). The static drop of the
thinner met4 grid is 0.57% on VDD (10.2 mV) and 0.55% on VSS, against 2%.

3. Diagnosis
============

The four pins over the clock slew limit are read registers of RX3, which
the placement of r07 sets in one row along the macro's south face. The tree
builder clustered the row into leaves of about 400 um. On the kit's
extraction rules, which sign-off reads, such a leaf reaches 408 ps of slew
at tt and puts its registers 0.33 ns behind the mean at ss; the router's
own extraction had shown neither. The project's clock report, moved to the
same rules, failed its 0.30 ns bar on the same registers.

The fix in commit c57ac54 bounds each leaf cluster to 60 um. The same
commit moves the cells of other nets out of the passing-bus corridor, where
about 100 logic cells and 300 buffers had been legalized.

4. Not checked
==============

DRC and LVS did not report on this layout. The own checks of make signoff
(scan shift, four-state, clock report, floorplan) did not run in this clone
and were run on the same layout in the working tree instead: the scan shift
and four-state checks passed, the floorplan check passed, and the clock
report failed as above.
