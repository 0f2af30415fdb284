Run 04: bench, coverage, mutants, gate simulation, power and IR drop
====================================================================

The first sign-off of the routed layout (run 03) could not judge function, power or IR drop, because the bench's
workload run measured a single record rate of 0.9048 against at least 0.99. The RTL was not at fault. The sampler
model kept each lane's pulses in a queue inside an unpacked array of a package, and Verilator lost entries on insertion
there, so about one pulse in ten never reached the pins. A unit bench of the six buffers and the merger alone, offering
exactly one event a word, delivered 1.0000 records a cycle over 50,000 cycles. Each lane's pulses now sit in a class
object. The same change brought the bench's build from 16 minutes to under one, by moving the APB master into one
process, and fixed an operator-precedence fault in the bench's ``WORD_COUNT`` check.

The checks were then run at commit 9097fb4 with ``--only design,bench,coverage,mutants`` on the RTL, and with
``--only gatesim,power,ir,goals`` on the layout of run 03.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (run 03)
     - After
   * - bench
     - workload, then the only listed run, failed at 0.9048
     - 12 of 12 runs
   * - coverage
     - could not run
     - pass
   * - mutants
     - could not run
     - 27 of 30 over all modules, 17 of 20 in control logic
   * - gatesim
     - fail (workload)
     - pass on the synthesized and the final netlist
   * - power
     - could not run
     - 57.2 mW (clock 13.2, macros 10.0)
   * - ir
     - could not run
     - 0.068% on VDD, 0.064% on VSS

.. code-block:: text

   figures: bench_single_rate=0.9999 bench_coinc_rate=1 bench_dropped=0 bench_trigger_latency=6 bench_cycles=18631
   drop/VDD: 0.06775 % (at most 3), 0.813 mV at clkbuf_leaf_2__00667_ (1060.76, 695.067)

Six mutants survive. Two changes to the overload run (drops on both lanes of a pair, and a cleared ``LOST`` counter
of the second lane read back) did not kill the two that concern the ``LOST`` counters, so the cause is still open:

.. code-block:: text

   survivor 0 (all): rtl/cdp_single_buf.sv:99 write_b condition stuck at 1
   survivor 22 (all): rtl/cdp_single_buf.sv:272 bound_q[14] stuck at 0 in buffer 2
   survivor 27 (all): rtl/cdp_single_buf.sv:153 '~swap' inverted in the lost strobe
   survivor 95 (control): rtl/cdp_regs.sv:214 'count_kind == 2' stuck at 0 in we_lost
   survivor 102 (control): rtl/cdp_single_buf.sv:269 'path_count != 0' stuck at 1 in shadow_exact
   survivor 103 (control): rtl/cdp_regs.sv:277 serve stuck at 1 in the error flag's load

The IR drop is static, with each supply fed over all its TopMetal1 pin shapes, because the chip's bump or strap
positions above the block are not known yet. Activity comes from the workload run without cell delays, so glitch power
is left out.
