DRC windows of both levels
==========================

The sign-off command runs the kit's DRC deck on windows of 10 um of the final GDS, not on the whole die: on 36 of
the partition's 130 windows and on 266 of the top's 1,330 (a fifth, or 36 where a fifth is fewer). Each run of
``make signoff`` draws the same windows, and ``--seed`` draws others. Runs D1 (seeds 1 to 47 at the partition) and D2
(seeds 1 to 3 at the top) ran only the drc check, each seed with its own output folder, on the layouts of P11 and
T17, whose DEF files equal those of P12 and T18 byte for byte. ``make drc-windows`` (scripts/drc_windows.py) finds the window of each clipped GDS that a
run leaves in its folder and writes the tables in runs/drc/. A window is numbered by row from the south-west, ten
a row at the partition and 35 at the top.

Results
-------

The partition's 48 draws (P12's and 47 seeds) reached 126 of its 130 windows (96.9%). The first seeds added 23,
16 and 8 new windows, the last ten seeds three between them:

.. code-block:: text

   default  36 of 130, union  36
   seed1    36 of 130, 23 new, union  59
   seed3    36 of 130,  8 new, union  83
   seed9    36 of 130,  5 new, union 110
   seed15   36 of 130,  0 new, union 119
   seed40   36 of 130,  0 new, union 123
   seed47   36 of 130,  1 new, union 126

Windows 95, 104, 119 and 129 were never drawn.

The top's four draws (T18's and seeds 1 to 3) reached 518 of its 1,330 windows (38.9%), with 107, 84 and 61 new
windows from the seeds. 812 windows were never drawn; runs/drc/hydrus_bsr_windows.txt lists them. Each top draw
took 60 to 80 minutes on three to six cores, so more were not run in this pass.

Every draw passed, with no marker outside the rules that stock blocks break too, so no window called for a fix in
the flow.

Why windows are left
--------------------

The draws are not uniform. Over the first 16 of the partition's draws, a window full of standard cells was drawn up
to 11 times, and a window over the SRAMs, which the deck reads as their LEF pins, once or never. The four windows
that no draw reached are of that kind: 95 and 104 lie over the SRAM columns (x = 38.6 to 57.9 um), and 119 and 129
in the die's north-east corner, which holds one cell and none. At about one chance in thirty a draw, each would take
some 70 further seeds. The top's windows that no draw reached are spread over the die in the
same way, and the six partitions' windows at the top are checked with the top's wiring over them.

Not checked
-----------

The windows listed in runs/drc/ under ``never`` have not been through the deck in any run. The SRAMs themselves are
black boxes with no layout in either GDS.
