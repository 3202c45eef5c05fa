..
   ==========================================================================
   README.rst : run table of carme-lsa
   ==========================================================================

====
Runs
====

Each row is one run of the flow that decided something, with the stage it
reached and its figures. Setup slacks are at ss 1.60 V 100 C with 5% OCV
and 0.36 ns of setup uncertainty, and hold is the worse of ss and
ff -40 C 1.95 V. Clocks are ideal up to placement and propagated from the
clock tree on. Wires are estimated up to global route and extracted with
the platform's rules after the detailed route. Overflow is in tracks over
the global router's adjusted capacity, DRC counts the router's markers, and
area is the core's. From r03 to r06 the runs are made from the working tree
after commit c04fe66, and r05 is routed from the overflowing global route
of r04 as a trial. From r07 on every run is made from its commit, r08 and
r09 from clean clones by ``make signoff``; r07 slacks are the router's on
the kit's slow extraction rules, r08 stopped before DRC, and r10 slacks
are sign-off's from a run of its timing checks alone. r12 is the ECO
revision on a rebuild of the r10 base, with sign-off's slacks from its
layout and logic checks alone, and its global route reports no overflow
figure. r14 is the ECO revision as a splice of rx_eep on the same base,
with sign-off's slacks from the same checks; its row gives the fifth
layout, on the base of r15. r15 and r16 are the whole sign-off runs of
the base and of the ECO revision from clean clones, and r17 is one
``make signoff`` of both levels and their release runs, release 1.0. r18
is one ``make signoff`` of both levels of release 1.1, whose ECO sign-off
run was ended for want of memory and made again in the same checkout, and
r19 and r20 are one ``make signoff`` each, of both levels of releases 1.2
and 1.3. The record of each run stands beside this table under its name.

.. table:: Run table

   ========================  ==========================  ============  ========  ========  =========  ========  =====  ==========
   Run                       Commit                      Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)
   ========================  ==========================  ============  ========  ========  =========  ========  =====  ==========
   r01_trial_synthesis       b7be2e1                     synthesis     met       0         none       none      none   none
   r02_placement             5d26fec                     placement     +0.929    0         none       none      none   6.757
   r03_clock_tree            c04fe66 + 00101e7           clock tree    +1.187    0         +0.100     none      none   6.757
   r04_global_route          c04fe66 + 00101e7           global route  +0.879    0         +0.105     3         none   6.757
   r05_route                 c04fe66 + 00101e7           routed        +0.920    0         +0.103     3         0      6.757
   r06_first_signoff         c04fe66 + 00101e7           sign-off      -4.891    -324.8    +0.076     3         0      6.745
   r07_global_route          d1860da                     routed        +1.093    0         +0.092     0         0      6.745
   r08_clean_signoff         c62fdd3                     sign-off      +1.458    0         +0.075     0         none   6.745
   r09_signoff_pass          aadd147                     sign-off      +1.054    0         +0.108     0         0      6.745
   r10_clock_tree_and_slew   c61c804                     routed        +1.811    0         +0.103     0         0      6.745
   r11_base_signoff          c61c804                     sign-off      +1.811    0         +0.103     0         0      6.745
   r12_eco                   5322414                     ECO routed    +1.527    0         +0.103     none      0      6.745
   r13_density_and_magic     d854f5a                     DRC, LVS      none      none      none       none      4      6.745
   r14_eco_splice            f061df9                     ECO routed    +0.425    0         +0.103     none      0      6.745
   r15_npc_and_base_signoff  de954af                     sign-off      +1.811    0         +0.103     0         0      6.745
   r16_eco_signoff           74f090b                     sign-off      +0.425    0         +0.103     none      0      6.745
   r17_release               419c4b7                     sign-off      +1.811    0         +0.103     0         0      6.745
   r17_release, ECO          419c4b7                     sign-off      +0.425    0         +0.103     none      0      6.745
   r18_release_1_1           d9279bf                     sign-off      +1.694    0         +0.100     0         0      6.745
   r18_release_1_1, ECO      d9279bf                     sign-off      +1.693    0         +0.100     none      0      6.745
   r19_release_1_2           90c43e6                     sign-off      +1.731    0         +0.083     0         0      6.745
   r19_release_1_2, ECO      90c43e6                     sign-off      +1.731    0         +0.083     none      0      6.745
   r20_release_1_3           fd57b10                     sign-off      +1.592    0         +0.091     0         0      6.745
   r20_release_1_3, ECO      fd57b10                     sign-off      +1.592    0         +0.091     none      0      6.745
   ========================  ==========================  ============  ========  ========  =========  ========  =====  ==========
