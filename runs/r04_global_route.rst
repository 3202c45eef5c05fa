..
   ==========================================================================
   r04_global_route.rst : global route overflow in street B/C
   ==========================================================================

==========================================
r04: global route and street B/C
==========================================

1. Run
======

``make groute`` ran on the design of r03 (the RTL of commit c04fe66 with the
flow scripts of commit 00101e7): global route on met1 to met4 with clock trunks on met3 and met4,
a congestion report, repair on global routes at ss and ff, and antenna
repair. The global route itself takes 2 to 9 s, the stage under 40 s. The
stage stops on any overflow and writes groute_overflow.odb for inspection.

2. Overflow
===========

With the layer adjustments for flat sky130 blocks (0.45, 0.35, 0.10, 0.10
on met1 to met4) the route ended with overflow, and more iterations did not
move it:

.. code-block:: text

   met1            687393        109708           15.96%             2 /  0 / 210
   met2            695723        155273           22.32%             0 /  1 /  1
   met3            674083        114643           17.01%             1 /  0 / 102
   met4            458513         41214            8.99%             0 /  0 /  0
   [INFO GRT-9010] 302 gcell edges exceed the adjusted capacity by 313 tracks; all have free tracks.

Every hot spot is a horizontal gcell edge in street B/C over the middle
column, x 1,410 to 1,560 um and y 662 to 905 um, between the read port of
TX1 (dout1, x 1,196 to 1,583 um, north face) and that of RX4 (same span,
south face). The nets through them are mostly the read data of TX0: the
placement put the read registers of TX0 and TX1 beside the transmit framer
(x 1,846 to 2,211 um, on the first rows above row C), so that TX0's 32 read
wires run 1.2 to 1.5 mm east along those rows, each through two rebuffer
stages. The street also holds the transmit buffer and register file logic
(48 to 53% utilization), while the north and south streets and the east
region are nearly empty (the RUDY map of the overflowing design and the
picture of the routed one show it). Only met1
and met3 run east-west, and the macros block both, so street B/C is the
only way for these buses.

3. Trials
=========

Two changes aimed at the cause and a reduction of the met1 reserve were
tried, each judged at global route.

.. table:: Global route trials

   ======================================================  ==========  =====================
   Change                                                  met1 adj.   Overflow (tracks)
   ======================================================  ==========  =====================
   none                                                    0.45        313 on 302 edges
   100 congestion iterations                               0.45        313
   TX read registers above their own dout1 pins            0.45        721
   cells moved out of 10 um strips along the macro faces   0.45        372
   met1 reserve lowered                                    0.35        43
   met1 reserve lowered                                    0.30        26
   met1 at the stock 0.20                                  0.20        9 on 8 edges
   strips as above                                         0.20        7
   SRAM clock buffers of r03 added                         0.20        11 on 11 edges
   clock tree with a 0.15 ns slew aim (r03)                0.20        3 on 2 edges
   ======================================================  ==========  =====================

Moving the read registers only moves the long wire to their outputs and
adds their pins to the hot rows. The strips push the street's logic into
the same gcells. Neither was kept. The flow keeps met1 at 0.20, where the
route of the final tree ends with 3 tracks over on 2 gcell edges at
x = 1,456 um in street B/C, with free tracks left (GRT-9010).
The stage therefore still stops. The detailed route of r05 was run from it
as a trial with ALLOW_OVERFLOW=1.

4. Timing and antennas
======================

On global routes the worst setup slack at ss is +0.187 ns before repair.
After repair (68 buffers, with 20% of the slew and load limits kept in
hand, and 219 hold buffers) it is +0.879 ns at ss, at the receive FCT
counts (u_vc_buffers.u_rx_buffers.fct[50]), and +4.110 ns at ff. The worst
hold slack is +0.369 ns at ss and +0.105 ns at ff, and TNS is 0. After
antenna repair 37 nets still break the met2 side-area ratio on global
routes, all of them passing-bus inputs from the south edge to their hold
buffers (pass_in_data and pass_in_be). The detailed router cures them
(r05).

5. Open
=======

The overflow is a matter of placement: street B/C needs fewer cells of its
own or fewer buses through it. The north street and the east region have
room, and a lower density target in street B/C, or a region that sends the
register file and the transmit buffer logic to the south street, would free
horizontal tracks there.
