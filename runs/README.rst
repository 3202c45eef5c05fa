..
   ==========================================================================
   README.rst : run table of carme-lsa
   ==========================================================================

====
Runs
====

Each row is one run of the flow that decided something, with the stage it
reached and its figures. Slacks are at ss 1.60 V 100 C with 5% OCV, 0.36 ns
of setup uncertainty and ideal clocks, since no clock tree is built yet.
Hold, overflow and DRC have no figure before the tree and the router, and
area is the core's. The record of each run stands beside this table under
its name.

.. table:: Run table

   ========================  =======  ==========  ========  ========  =========  ========  =====  ==========
   Run                       Commit   Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)
   ========================  =======  ==========  ========  ========  =========  ========  =====  ==========
   r01_trial_synthesis       b7be2e1  synthesis   met       0         none       none      none   none
   r02_placement             5d26fec  placement   +0.929    0         none       none      none   6.757
   ========================  =======  ==========  ========  ========  =========  ========  =====  ==========
