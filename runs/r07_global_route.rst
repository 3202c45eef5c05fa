..
   ==========================================================================
   r07_global_route.rst : global route without overflow
   ==========================================================================

=====================================
r07: global route without overflow
=====================================

1. Cause
========

The global route of r04 ended with 3 tracks over on 2 gcell edges in street
B/C, and its stage stopped there. Three causes were read from the layout
and the congestion reports of the trials below.

- The placer packed the logic of the inner streets at its target density of
  0.55, although the synthesized cells take about 11.5% of the core outside
  the macros. The north and south streets and the east region stayed empty.
- The read-capture registers were pulled towards their loads, away from the
  dout1 pins: in a trial at density 0.35, those of REPLAY sat 130 to 540 um
  east of their pins, at the macro's south-east corner, among the arbiter's
  comparators, where their 32 wires and the arbiter's nets met. In the
  layout of r05 most dout1 pins reached their registers only through repair
  buffers, against the rule of no logic in front of a read register.
- Every second vertical gcell holds a met4 strap and its via stacks to met1,
  which leaves it 11 vertical tracks where its neighbours have 15. The last
  overflows were single vertical tracks at macro corners, beside straps.

The stage also checked only the first route. The incremental route after
repair, which the detailed router follows, left up to 4 more gcell edges
over on its own, so the stage now routes the repaired netlist again in
whole and checks that route and the one after antenna repair too.

2. Trials
=========

Each trial ran from the floorplan to the global route in about 80 s at 8
threads. Overflow is in tracks over the adjusted capacity, after the first
route and after repair. The trials up to the read registers ran on the
netlist synthesized with the SDC before commit b1f27f4 (37,637 cells), the
rest on the netlist of the current SDC (37,729 cells). A dash marks a stage
that the stop on the first route did not reach.

.. table:: Global route trials

   ==========================================================  ============  ============
   Change (cumulative unless said)                             First route   After repair
   ==========================================================  ============  ============
   flow of r04 with port buffers, density 0.55                 5             -
   density 0.35                                                1             -
   density 0.30 (instead of 0.35)                              1             -
   density 0.35, routability-driven placement                  2             -
   density 0.35, 7 um strips on north and south macro faces    0             4 (1 after a
                                                                             whole route)
   strips on all four faces (instead)                          3             -
   one free site right of every cell                           1             -
   read registers held at their pins                           0             0
   the same without the free site                              5             -
   netlist of the current SDC                                  4             -
   met2 reserve 0.25 instead of 0.35                           0             1
   strip on the east faces of the east column                  0             1
   300 congestion iterations on the whole route                0             1
   east mouths of streets A/B and B/C blocked                  3             -
   met4 strap pairs 54.28 um apart, met2 reserve 0.35          0             2
   met4 strap pairs 54.28 um apart, met2 reserve 0.25          0             0
   the same on the earlier netlist                             0             0
   ==========================================================  ============  ============

The strips on the east and west faces took room from the 30 um pin-access
margins beside the corridor and moved the overflow there. Blocking the east
mouths moved it to the corridor margins too. The hot spot at REPLAY's
south-east corner (x 2,484 to 2,498 um, y 897 to 904 um) stayed through
every change until the straps were thinned, because a strap runs through
it.

3. Fix
======

The flow keeps these changes, each written with its reason in the script
that makes it:

- the read-capture registers are set beside their dout1 pins before global
  placement and stand within 14 um of them after routing (section 12.2 of
  the specification allows 50 um); the floorplan check now measures this;
- soft strips of 7 um along the north and south face of every macro;
- placement density 0.35, with one free site right of every cell up to the
  repair on global routes;
- met4 strap pairs every 54.28 um instead of 27.14 um;
- a met2 reserve of 0.25 in the global router;
- a whole global route after repair, with the overflow stop on each route.

.. code-block:: text

   congestion first route: 0 gcell edges overflow
   worst slack max -0.568
   congestion repair: 0 gcell edges overflow
   worst slack max 1.217
   worst slack min 0.097
   route: 0 router markers, 0 antenna violations, 0 wiring faults

4. Before and after
===================

The table below compares the trial of r04 and r05 with the flow of this
record on the current netlist, both at 8 threads. Slacks are the router's,
setup at ss and hold at ff, on the platform's extraction rules for r05 and
on the kit's slow rules for r07. The clock figures are the clock report's,
on the platform's rules in both.

.. table:: Route before and after

   ==================================  ================  ================
   Figure                              r04 and r05       r07
   ==================================  ================  ================
   Overflow, first route               3 tracks          0
   Overflow, route after repair        not checked       0
   Detailed route markers              0                 0
   Antenna violations                  0                 0
   Setup WNS, routed                   +0.920 ns         +1.093 ns
   Hold WNS, routed                    +0.103 ns         +0.092 ns
   Read registers fed by their pin     few, the others   all 288, within
                                       through buffers   14 um
   core_clk insertion at ss, mean      4.18 ns           5.24 ns
   core_clk skew at ss                 0.224 ns          0.258 ns
   ==================================  ================  ================

The spread placement lengthens the core_clk tree by about 1 ns at ss. The
port budgets count from the mean arrival at the port registers, so this
moves no budget. The static drop of the thinner grid is judged by the
sign-off run of record r08.

5. Not checked here
===================

The trials were judged at global route only. The detailed route, GDS and
sign-off ran on the final flow alone. About 100 logic cells and the
repair buffers of nets that cross the corridor within the streets still
stand in the passing-bus corridor outside its stage bands, where the
specification allows only the bus's own registers and repeaters. The
floorplan check follows each control net through its repeaters and finds
no control net that opens into the corridor, but it does not count the
other cells there. Commit c57ac54 moves them out (record r08).
