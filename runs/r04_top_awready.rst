Top timing at placement: the channel's awready into the write count
===================================================================

Runs T6 and T7 in the runs table.

Cause
-----

Evening the two plain channels to 9.774 um moved the third column of partitions by 0.432 um, and the top placed
at -77.5 ps (T6). The worst paths started at the channel port's ready:

.. code-block:: text

   m3_axi_awready (in)                375.0   input delay
   rebuffer9926 ... rebuffer18        582.5   206 ps of wire from the south-east pins to the spine
   u_xbar AW grant                    673.8   the output register is free only if awready
   OR and XOR chain                   954.9   the write count's adder and its zero flag
   u_xbar.writes_none[3]/D            required 877.3, slack -77.5

The write count took the AW grant, and the grant took the channel's awready, so one input with a 375 ps budget ran
through the grant and an 8-bit up and down count in the same cycle. T5 had met only by placement.

Fix
---

The count follows the AW handshake at the channel port instead of the grant. A write that is granted and still
waits in the output register holds exclusive reads through that register's valid, so the rule that an exclusive
read waits for every outstanding write is kept. The sums (count plus one, minus one) and the compares are taken from
the count alone, and the handshakes only select among them.

=====  ======  ======  ============
Run    WNS     TNS     Overflow
=====  ======  ======  ============
T6     -77.5   -286.3  535 tracks
T7     0.0     0.0     944 tracks
=====  ======  ======  ============

Times in ps, SS, ideal clocks, placement parasitics. An intermediate run with the handshake count but the adder in
the path placed at -11.7 ps. The top's worst path in between was the reset's fan-out from the spine's reset
synchronizer (-3.3 ps), which the clock tree and repair are to buffer.
