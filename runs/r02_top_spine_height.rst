Top placement: spine height and east column width
=================================================

Runs T1 to T3 in the runs table. The first placements of ``hydrus_bsr`` used the first floorplan's 70.2 um spine
and 20 um east column.

Cause
-----

T1 (56,266 top cells, the partitions as untimed boxes in synthesis) placed the crossbar into the east half of the
spine and the east column, at 73% of the rows there. Global routing overflowed by 23,097 tracks, and the worst path
ran 322 ps over from ``m3_axi_wready`` through the W pull matching. T2, with the one-entry request buffers (41,484
cells), still overflowed:

.. code-block:: text

   [INFO GRT-9038] Overflow: 27324 tracks on 24316 gcell edges, 1506 edges short of tracks.
   wns max -12.1
   tns max -152.6

The picture showed every port's request bus converging on the east end of the spine, where the 6:1 request picks,
the W FIFOs and the R and B skids sit, with the west half of the spine nearly empty. About 1,800 horizontal wires
cross the east third (six ports' AR, AW and W buses and four channels' R and B buses), against 4,500 horizontal
tracks on M2, M4 and M6 in 70 um, most of M2 already taken by the cells' own routing.

Fix
---

The spine was raised to 90.18 um (a multiple of the row height) and the east column widened to 30 um, where the
channel slices' output registers and the turning channel buses sit. The die grew from 330.9 x 357.5 um to
340.8 x 376.4 um.

======  =================  =====  ========  ===================  =========
Run     Spine, column      WNS    TNS       Overflow             Top cells
======  =================  =====  ========  ===================  =========
T2      70.2 um, 20 um     -12.1  -152.6    27,324 tracks        41,484
T3      90.18 um, 30 um    -1.8   -1.8      1,312 tracks         41,484
======  =================  =====  ========  ===================  =========

Times in ps. Timing is at SS with ideal clocks and placement parasitics. The outline is not frozen yet, and the
final spine height is to be set from the first routed top.
