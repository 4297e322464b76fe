Top cell count: request buffers and the partition's view in synthesis
=====================================================================

Runs S1 to S3 in the runs table.

Cause
-----

The first synthesis of ``hydrus_bsr`` gave 56,266 cells against the 16,000-cell estimate and over the 48,000 that
the size check allows at the 32,000 setting. The crossbar held 45,179 of them and 14,723 of the 16,309 flops.
Two causes were found in the reports:

- Two-entry request buffers for every port, channel and direction: 6 x 4 x 2 x 2 x 74 = 7,104 flops.
- The partitions entered synthesis as boxes without timing, so the push enables of the request buffers were
  untimed and kept a multiplexer on every entry bit instead of a clock gate.

Fix
---

The request buffer holds one entry and the partition one credit per channel. A credit returns 4 cycles after its
piece leaves the partition's request register, so each port still sends one piece per cycle over four channels and
one every 4 cycles to one channel, which a stream of four-beat bursts needs. The throughput run still reads and
writes 1000 beats per 1000 cycles. The top is synthesized against the partition's slow timing view.

=====  ==========================================  =========  ======  ===========
Run    Change                                      Top cells  Flops   Clock gates
=====  ==========================================  =========  ======  ===========
S1     two-entry buffers, partitions untimed       56,266     16,309  1,185
S2     one-entry buffers, partitions untimed       41,484     12,663  1,190
S3     one-entry buffers, partition timing view    35,480     12,663  1,718
=====  ==========================================  =========  ======  ===========

The top stays 2.2 times over its estimate: the W FIFOs (4,064 flops), the R and B skids (1,272), the partition-side
response registers (870) and the exclusive monitor (1,261) were not in the estimate. This is reported, not cut.
