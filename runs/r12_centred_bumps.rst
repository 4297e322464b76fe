Centred bump array
==================

Runs I4, I6, T15 in the runs table. Record r08 put the bumps on one 50 um checkerboard array and widened the top's
M8 and M9 mesh. The review of the power grid (doc/design_review.rst, row V9) then showed that the array, which
started at (25, 25) um with 7 columns and 7 rows, ended 43 um short of the north edge against 17 um at the south,
so a cell in the north row could be up to 91 um from a VSS bump.

Fix
---

The floorplan now takes as many columns and rows as keep every 16 um pad inside the die and centres them: 7
columns from x = 20.181 um and 8 rows from y = 13.190 um, 28 VDD and 28 VSS bumps instead of 25 and 24. The M8
and M9 straps follow the array in each direction, so three straps of each supply still pass under every pad, and
the floorplan writes the power sources again (560 feed points a supply). No point of the die is now more than
66 um from a bump of each supply.

===============================  ============================  ============================
Drop at full-load power          I4 (array from 25, 25 um)     I6 and T15 (centred array)
===============================  ============================  ============================
bumps, VDD and VSS               25 and 24                     28 and 28
top, VDD                         1.418%                        1.327%
top, VSS                         1.410%                        1.352%
partition, VDD and VSS           0.287% (P8)                   0.284% and 0.287% (P9)
sum, VDD                         1.702% (I5)                   1.612%
sum, VSS                         1.696% (I5)                   1.639%
limits                           2.0% top, 0.4% partition, 2.4% summed
===============================  ==========================================================

The top's worst points stay at the partitions' centres, where the check enters each copy's power (u_port0 on VDD,
u_port2 on VSS), and the partition's at the write buffer's SRAM. The figures are at the full-load power of the
workload run's window, with the SRAMs at their Liberty power, about four times the requirements' 1.5 mW a macro,
so they are estimates that lean high. The maps of both levels and rails are in runs/ir/.

I4 was taken on the top of commit ``9e4958b``, so its drop also differs by that layout's power (the partition's
power then was 37.6 mW against 36.6 mW now); the two columns compare the arrays only roughly.
