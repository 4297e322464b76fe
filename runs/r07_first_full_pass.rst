First full pass signed off at both levels
=========================================

Runs P6, T11, T12, F1, W1 and I1 in the runs table. Both levels were rebuilt from synthesis to GDS from the frozen
RTL and outline, and the sign-off command was run whole at each level with ``--record``. Both runs end in SIGNOFF
PASS.

Reset bypass
------------

The top's crossings check found ``noc_rst_n`` reaching 741 registers of the spine with ``test_mode`` held at 0.
Synthesis had mapped the reset synchronizer's bypass mux as an OA222 with the consensus term
(``noc_rst_n | sync``), which is redundant in logic but which case analysis cannot block:

.. code-block:: text

   fail reset/noc_rst_n: noc_rst_n to u_excl_mon.clear_plain_q[0]: stage 1 of 2 (u_excl_mon.clear_plain_q[0])
        must feed one flip-flop of its own clock and nothing else ... and 759 more

``hbsr_rst_sync`` now selects with an instantiated AO22 that synthesis keeps, and the register block's handshake
flags, the words they qualify, and ``noc_rst_n`` into the partitions (which synchronize it themselves) are listed.
The crossings check then passed 7 of 7 items at the top and 3 of 3 in the partition.

Repair on the routed top
------------------------

The routed top had missed setup by 1.9 ps on two inputs into ``u_port3`` (T10), where hold buffers from the earlier
stages took most of the 30 ps between the top's and the partition's port budgets. A repair stage after detailed
routing extracts the routes, repairs setup and then hold, legalizes only new and resized cells, and routes again.

=============================  ==========  =======================================================
Layout                         Before      After the repair stage
=============================  ==========  =======================================================
previous RTL (flow, SS)        -0.0 ps     +5.4 ps (27 cells resized, 703 hold buffers)
frozen RTL (flow, SS)          +11.7 ps    +11.6 ps (no setup move needed, 870 hold buffers)
frozen RTL (sign-off, SS)      n/a         +18.3 ps (T12)
=============================  ==========  =======================================================

Whole runs
----------

.. code-block:: text

   SIGNOFF PASS hbsr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hydrus_bsr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

On the frozen RTL the routed top already met setup by 11.9 ps before the repair stage, so the stage only padded
hold. It stays in the flow for the next change.

=====================  ============  ============
Figure                 hbsr_port     hydrus_bsr
=====================  ============  ============
setup, func, SS        +37.7 ps      +18.3 ps
hold, func, FF         +6.9 ps       +8.9 ps
setup, shift, SS       +6,856 ps     +654 ps
hold, shift, FF        +6.9 ps       +8.9 ps
router and deck        0 and 0       0 and 0
static drop            0.224%        1.758%
power (workload run)   29.5 mW       198.0 mW
coverage               100%, 99.5%   99.7%, 98.9%
mutants (all, ctrl)    86.7%, 95%    90.0%, 95%
die                    12,349.8 um²  128,105.4 um²
=====================  ============  ============

``make signoff`` on commit 9421eff, which holds the final bench, ran both whole runs again (P7 and T13) and the
project's own checks on their outputs (K1). Both runs end in SIGNOFF PASS with the same figures, and the mutant
counts are those of M1 below.

No setup or hold end fails in any mode or corner, so the TNS is 0 at both levels. T11 was a partial run of the same
top layout (structure, crossings, slack, electrical, clocks) that showed the same slack before the pending rows were
cleared.

The top's drop of 1.758% against its 1.8% share lies at the partitions' centres, where the sign-off command feeds
each copy's whole power (29.5 mW of its own run) into one point. That power takes the SRAM Liberty's figure, about
4.6 mW a macro over the run, where the requirements take 1.5 mW at full rate, so the drop is a conservative
figure. Sign-off also averages power over the whole workload run (4,340 ns with the ramp and the drain) rather
than the full-load window, which the SRAM figure more than outweighs.

Own checks
----------

``make checks CHECK_STAGE=final`` on the final netlists: all 28 scan chains (4 in the partition, 4 of the top's own
and 24 through the partitions) shift 256 bits with no wrong bit, no control output is unknown 1,000 cycles after
reset at either level, SLVT is 0% of instances, and the partitions and channels pass (utilization 55.8% placed,
channels 9.774 um).

``make flat-timing`` (F1) reads both levels' final netlists and every copy's parasitics: SS setup +13.6 ps, FF
hold +6.9 ps, and across the boundary between registers +93.1 ps setup at SS and +31.9 ps hold at FF. The port
budgets count from the mean clock arrival of the top's own registers, as the top's sign-off counts them. Counted
over every register, the partitions' registers move that mean by about 15 ps, and the first trial of the check,
on the layout before the repair stage, then read -18.8 ps on 189 port ends.

``make power`` (W1) simulates the bench on the final netlists:

========================  ==========  ==========  ========
Workload                  Cells mW    SRAM mW     Share
========================  ==========  ==========  ========
full load (6 ports)       75.4        20.3        100%
two ports, four idle      44.3        12.2        58.8%
idle                      9.9         0.0         13.2%
========================  ==========  ==========  ========

The two-port workload is 1.2 points inside its 60%, because the top's own cells (21.3 mW of 26.0 at full load) do
not scale with the number of busy ports. No SRAM is enabled in the idle window.

``make ir-maps`` (I1) draws each rail of both levels (``make ir-maps-runs`` copies the maps to runs/ir/) and adds the levels' worst drops: 1.98% on VDD and
VSS against the shared 2.4% at full load.

Surviving mutants
-----------------

The whole runs left 4 of 30 mutants alive in the partition's draw and 3 of 30 in the top's, each with one more in
control logic. The bench now measures the root clock gate's wake edge in every partition at two granule codes
(10 edges from AR acceptance to the channel port from a sleeping partition, 9 from an awake one) and checks that no
W beat is accepted while ``cfg_valid`` is low with beats owed. M1 on the same draws:

===================  ===========  ===========  ================================================
Level                Before       After (M1)   Left alive
===================  ===========  ===========  ================================================
hbsr_port, all       26 of 30     29 of 30     3: the credit term of the AW queue's busy flag
hbsr_port, control   19 of 20     19 of 20     102: the direction of the AW queue's round robin
hydrus_bsr, all      27 of 30     29 of 30     16: the reset of the register block's err_q
hydrus_bsr, control  19 of 20     19 of 20     97: last_drain, the wake after a drain
===================  ===========  ===========  ================================================

These four change nothing at the ports. Mutant 3: a credit is out only while its burst is open, which keeps the
partition busy on its own. Mutant 102: the order in which channels are served is free, and each is served within
3 cycles. Mutant 16: ``err_q`` reloads from the partitions' error flags, which are 0 through their own reset, so it
is 0 when the spine leaves reset from any start state. Mutant 97: an idle partition's gate stays open through a
drain, which costs only clock power during the drain. The partition's count is 28 of 30 by the top bench alone,
which is what binds at a release, because mutant 2 (W accepted while ``cfg_valid`` is low) can only be set up in
the partition's own bench.
