Simulator and Verilator on the partition bench
==============================================

The project's simulator and Verilator, which the sign-off command runs the bench in, both passed every run of the
partition bench, but parted on the stream run (seed 1) with the same plusargs: 35,729 cycles against 33,741, and
``s_axi_arready`` 1 against 0 at cycle 589, sampled at edge 590.

Cause
-----

The two simulators evaluate side-effecting calls inside one expression in opposite orders, which SystemVerilog
leaves undefined. The project's simulator takes them left to right and Verilator right to left:

- The initiator model drew an exclusive burst's address slot and its ID in one argument list,
  ``exclusive((base + addr_t'(rng.below(4)) * 64) & ..., id_base + 8'(rng.below(ids)))``, so the two draws
  swapped between the simulators.
- The reference model's ``word()`` returned ``{next(), next()}``, so the two 64-bit halves of every write and
  read data word swapped as well.

The first difference is at cycle 35 (``s_axi_wdata`` halves, a bench input) and at cycle 44 (``s_axi_arid`` 01
against 00 for the exclusive read at offset 0x80). From there the design followed its inputs: the read tracker's
same-ID match differs at cycle 548, the read hazard at 560, the split's AR ready at 588 and ``s_axi_arready`` at
589. The RTL, the clock gate's simulation model and the bench's own drives, which are non-blocking, were cleared:
with the fix, all 1,008 signals inside the partition agree in every cycle of the windows compared (cycles 1 to
2,500 and 15,300 to 17,200, which hold the reset and both granule changes), apart from unknown against 0 start
values that end by cycle 35.

Fix
---

Each value is now drawn in a statement of its own, in the old left-to-right order, so the project's simulator gives
the same stimulus as before (commit ``bcfe6f6``). No RTL change was needed.

======================  =====================================  =====================================
Run                     Before                                 After
======================  =====================================  =====================================
stream, seed 1          both pass, 35,729 against 33,741       both pass, 35,729 cycles, logs
                        cycles, logs differ                    identical
stream, seed 2          both pass, logs identical, data        both pass, logs identical
                        halves swapped
latency, seed 1         both pass, logs identical              both pass, logs identical
idle, seed 1            both pass, logs identical              both pass, logs identical
======================  =====================================  =====================================

Not checked
-----------

Signals inside the partition were compared only in the two windows above, and the ports over the whole run.
Verilator stopped with an internal error when built with tracing on this bench, so no waveform was taken from it.
The top bench shares the reference model's ``word()`` and so had the same swap, and its runs were not compared
cycle by cycle.
