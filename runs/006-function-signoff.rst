===========================================
006: function checks of the router's RTL
===========================================

This run held the RTL of commit daebef1 and its testbench to the sign-off
command's function checks (``signoff run signoff/scoter_rtr.toml --only
design,bench,mutants,coverage``). Every run of the testbench passed, in
Verilator and in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - design
     - 14 of 14 items
     -
   * - bench
     - 16 of 16 items, twelve runs in 7.4 s of simulation
     - every run passes
   * - coverage
     - 99.4% of lines, 98.2% of branches
     - 90% each
   * - mutants, over all modules
     - 26 of 30 caught (86.7%)
     - 85%
   * - mutants, control logic
     - 16 of 20 caught (80.0%)
     - 70%
   * - saturation throughput
     - 2.932 flits per output per cycle
     - at least 2.8
   * - head latency
     - 6 cycles
     - at most 7

::

    PASS  bench        16 of 16 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 1288 s
    figures: bench_head_latency_cycles=6 bench_saturation_throughput=2.932

The throughput rose from 2.792 in the first run of the testbench to 2.932
once the partition reported the next packet's count, tail and route and the
allocator served it early, as the allocation model had predicted (2.93).

Eight mutants survived. They change the head flit's age by one bit, a bit of
a rank key at the allocator's input, the tie-break on the input index at the
core output, the tail bit written for a flit that arrives with others of its
VC in one cycle, a TX_FLITS write, and the choice between a queued flit and
its bank row on a refill. Each gets a better test. The proof step that would
set aside survivors that change no output did not run (its Yosys process was
stopped for memory), so some of the eight may be equivalent.
