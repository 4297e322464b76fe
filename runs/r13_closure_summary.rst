Closure of the clock, hold and grid findings: before and after
==============================================================

The whole runs before the changes of records r09 to r12 (P8 and T14 on the flow of commit ``9e4958b``, with their
own checks F2, W2, I4 and I5) against those after (P9 and T15 from one ``make signoff`` on a clean checkout of
commit ``e857747``, with K3, F3, I6 and W3). The clock and cell figures before come from L1, whose layouts equal P8's
and T14's.

=====================================================  ======================  ======================
Figure                                                 Before                  After
=====================================================  ======================  ======================
partition setup at SS, hold at FF                      +37.7, +6.9 ps (P8)     +40.0, +6.1 ps (P9)
top setup at SS, hold at FF                            +6.3, +6.4 ps (T14)     +22.4, +9.7 ps (T15)
flat setup at SS, hold at FF                           +4.6, +6.4 ps (F2)      +19.9, +6.1 ps (F3)
top registers' mean clock arrival, SS and FF           521.8, 307.9 ps (L1)    464.5, 272.6 ps (F3)
partitions' registers against it, SS and FF            +5.4, +0.8 ps           +8.8, +7.8 ps
partition tree from its pin, SS and FF                 238.0, 141.8 ps         231.6, 138.3 ps
clock slew at TT, partition and top (limit 60 ps)      not recorded            43.9, 48.1 ps
partition clock delay cells                            18                      8
hold cells, partition and top                          6,015 and 17,386        2,034 and 5,312
hold cells of placed cells                             16.3% and 21.2%         6.3% and 7.6% (aim 5%)
placed instances, whole design                         302,898                 263,615
drop, partition, VDD and VSS (share 0.4%)              0.287% (P8)             0.284%, 0.287% (P9)
drop, top, VDD and VSS (share 2.0%)                    1.418%, 1.410% (I4)     1.327%, 1.352% (T15)
drop summed, VDD and VSS (limit 2.4%)                  1.702%, 1.696% (I5)     1.612%, 1.639% (I6)
full-load standard-cell power                          75.7 mW (W2)            66.5 mW (W3)
idle against full load (budget 15%)                    13.1% (W2)              14.1% (W3)
two ports against full load (budget 60%)               58.9% (W2)              58.9% (W3)
SRAM enables in idle cycles (budget none)              none                    none
scan chains, longest against the mean (limit +10%)     +4.4% (K2)              +4.4% (K3)
=====================================================  ======================  ======================

Full-load standard-cell power fell by 9.2 mW, and the clock trees, the hold cells and the scan order are what
changed between the two layouts; the fall was not broken down by cause. The idle share rose by 1 point and keeps
0.9 points to its budget, and its cause was not broken down either.

Not run: the workload power at TT was the only corner taken for power, as the specification gives, and the drop is
at full-load power with the SRAMs at their Liberty power, so both rest on the SRAM's typical-only model and are
estimates.
