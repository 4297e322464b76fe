Top timing at placement: the crossbar's write count
===================================================

Runs T4 and T5 in the runs table.

Cause
-----

With the partition's timing view in the top's synthesis (T4), the placed top missed by 29.9 ps:

.. code-block:: text

   u_xbar.writes_out[26]$_DFF_P_/QN   83.5
   OR4x1, OR5x1, AND5x1              316.2    zero and full compares of the count
   OA211x2 ... AND3x1                532.6    AW allow and grant
   AO221x1 (five in a row)           867.5    count + grant - B, ripple
   u_xbar.writes_out[30]$_DFF_P_/D   913.7    required 888.7

The count of writes outstanding fed its own zero and full compares, those gated the AW grant, and the grant fed
back into the count's adder, all in one cycle.

Fix
---

The zero and full flags are registers, loaded from the count's next value, so the grant starts at a flop.

=====  =====  =====  ==============
Run    WNS    TNS    Overflow
=====  =====  =====  ==============
T4     -29.9  -74.8  1,955 tracks
T5     0.0    0.0    590 tracks
=====  =====  =====  ==============

Times in ps, SS, ideal clocks, placement parasitics. Hold was not analysed at placement.
