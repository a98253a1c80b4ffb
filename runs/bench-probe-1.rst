Memory response order and pages streamed into one slice
========================================================

``bench-probe-1`` measured two things that the kept bench runs do not: the
sustained workload with a memory that answers in order across IDs, and the
rate of a slice that receives a stream of 1 to 17 pages. It ran on the RTL
freeze (0c00e8b, unchanged at 18c698f) on a scratch copy of the bench with
the patch below: every run in the four-state simulator, and the workload
also in Verilator, built as ``make bench-verilator`` builds the bench (two
states). The patch is not part of the bench, and no kept run or check uses
it.

Setup
-----

- Memory order. The bench's memory model keeps a queue of responses for
  each ID and, whenever the head responses of several IDs are due, answers
  one of those IDs chosen at random (``pick_ready`` in
  ``tb/rae_mem_model.sv``). With ``+mem_oldest`` the probe answers the one
  that fell due first, that is the oldest ready request, which AXI equally
  allows. Latency is the bench's, 96 cycles from the AR handshake to the
  first R beat and from the last W beat to B, with every ready high.
- Workload. The bench's own ``workload`` run: 64-flit batches, 32 updates
  to each of eight random pages at random words, the 256 records shuffled
  over the batch, four fetch records a batch, the receive stream kept full,
  30,000 cycles counted after 8,000 of warm-up. Seeds 1 to 20, in each
  memory order.
- Pages into one slice (``+test=n_pages +npages=N``). N random pages that
  hash to one slice, in back-to-back 64-flit batches whose 256 records take
  the N pages in turn, at random words with random opcodes and no fetch;
  the receive stream and ``rpl_tready`` are held high. 10,000 cycles are
  counted after 4,000 of warm-up. Seeds 1 to 4, for each N and each memory
  order. Line reads a record are the memory reads over the records accepted
  in the window.

Every run ended with ``BENCH PASS``: the scoreboard found every reply,
value and memory line right in both memory orders.

Workload
--------

.. list-table::
   :header-rows: 1

   * - Memory order
     - Simulator
     - Seeds
     - Updates per 1,000 cycles
     - Median
     - Seed 1
   * - random ready ID (the bench)
     - four-state
     - 1 to 20
     - 2,429 to 2,614
     - 2,505.5
     - 2,477
   * - oldest ready request first
     - four-state
     - 1 to 20
     - 2,268 to 2,492
     - 2,411.5
     - 2,462
   * - random ready ID (the bench)
     - two-state
     - 1 to 20
     - 2,396 to 2,569
     - 2,502.5
     - 2,501
   * - oldest ready request first
     - two-state
     - 1 to 20
     - 2,302 to 2,482
     - 2,379.5
     - 2,457

On the same seed the in-order memory gave 2 to 232 fewer updates per 1,000
cycles in the four-state simulator (106 at the median, about 4%), and from
72 more to 221 fewer in the two-state one (116 fewer at the median). The
figure of record, 2,501 (the sign-off bench, seed 1), is the random order's,
and the probe's two-state run of seed 1 without ``+mem_oldest`` gives the
same 2,501, so the patch leaves the bench's own order as it was.

Pages streamed into one slice
-----------------------------

.. list-table::
   :header-rows: 1

   * - Pages
     - In order: in all
     - In order: a page
     - Random ID: in all
     - Line reads a record
   * - 1
     - 102 to 105
     - 102 to 105
     - 102 to 104
     - 0.78 to 0.82
   * - 2
     - 201 to 211
     - 100 to 105
     - 198 to 204
     - 0.76 to 0.80
   * - 3
     - 276 to 287
     - 92 to 95
     - 275 to 287
     - 0.79 to 0.81
   * - 4
     - 402 to 407
     - 100 to 101
     - 389 to 403
     - 0.77 to 0.80
   * - 5
     - 383
     - 76
     - 400 to 409
     - 0.81 to 0.82
   * - 6
     - 358 to 360
     - 59 to 60
     - 409 to 421
     - 0.82 to 0.84
   * - 8
     - 409 to 416
     - 51 to 52
     - 566 to 576
     - 0.77 to 0.80
   * - 12
     - 463 to 470
     - 38 to 39
     - 410 to 431
     - 0.84 to 0.86
   * - 16
     - 340 to 344
     - 21
     - 326 to 332
     - 0.86 to 0.89
   * - 17
     - 49
     - 2 to 3
     - 49
     - 1.00

Figures are updates per 1,000 cycles. Up to four pages each page keeps
about one drain of 32 records in flight at a time, at 92 to 105 updates per
1,000 cycles. From five pages on the pages share the slice's three lanes of
two contexts, so each page gets less and the slice's rate in all stays
between about 330 and 470 in order (330 to 580 with the random order). At
17 pages every drain holds one record, as the specification's Open-page
table states.

Patch
-----

Applied to a scratch copy of ``tb/``. The watchdog was lengthened so that
the longest runs finish.

.. code-block:: diff

   --- a/tb/rae_mem_model.sv
   +++ b/tb/rae_mem_model.sv
   @@ -122,6 +122,21 @@
        end
        if (ready_ids.size() == 0)
          return -1;
   +    if ($test$plusargs("mem_oldest")) begin
   +      int best;
   +      int best_due;
   +      best = ready_ids[0];
   +      best_due = write ? write_queue[best][0].due : read_queue[best][0].due;
   +      foreach (ready_ids[k]) begin
   +        int d;
   +        d = write ? write_queue[ready_ids[k]][0].due : read_queue[ready_ids[k]][0].due;
   +        if (d < best_due) begin
   +          best = ready_ids[k];
   +          best_due = d;
   +        end
   +      end
   +      return best;
   +    end
        return ready_ids[random_below(ready_ids.size())];
      endfunction

   --- a/tb/rae_tb.sv
   +++ b/tb/rae_tb.sv
   @@ -808,6 +808,55 @@
        finish_run();
      endtask

   +
   +  // PROBE: N PAGES OF ONE SLICE IN TURN
   +  function automatic void send_n_page_batch(bit [27:0] pages [$]);
   +    record_t records [$];
   +    for (int index = 0; index < 256; index++)
   +      records.push_back(make_record(pages[index % pages.size()], 9'(random_below(512)), random_opcode(),
   +                                    random_operand()));
   +    send_records(new_tag(), records);
   +  endfunction
   +
   +  task automatic n_page_cycle(bit [27:0] pages [$]);
   +    while (rx_queue.size() < 64)
   +      send_n_page_batch(pages);
   +    @(posedge core_clk);
   +    stream_idle_cycles += int'(rx_tvalid !== 1'b1);
   +  endtask
   +
   +  task automatic run_n_pages();
   +    bit [27:0] pages [$];
   +    int        npages;
   +    int        start_cycle;
   +    int        start_records;
   +    int        start_reads;
   +    int        records_in_window;
   +    int        reads_in_window;
   +    int        rate;
   +    if (!$value$plusargs("npages=%d", npages))
   +      npages = 2;
   +    power_up();
   +    random_pages(pages, npages, random_below(6));
   +    while (flits_accepted == 0)
   +      n_page_cycle(pages);
   +    start_cycle = core_cycle + 4000;
   +    while (core_cycle < start_cycle)
   +      n_page_cycle(pages);
   +    stream_idle_cycles = 0;
   +    start_records = records_accepted;
   +    start_reads = lines_read;
   +    while (core_cycle < start_cycle + 10000)
   +      n_page_cycle(pages);
   +    records_in_window = records_accepted - start_records;
   +    reads_in_window = lines_read - start_reads;
   +    rate = records_in_window * 1000 / (core_cycle - start_cycle);
   +    $display("PROBE npages %0d window %0d cycles, %0d updates, %0d lines read", npages,
   +             core_cycle - start_cycle, records_in_window, reads_in_window);
   +    $display("FIGURE n_page_updates_per_kcycle %0d", rate);
   +    finish_run();
   +  endtask
   +
      // RUN: ORDERING
      task automatic run_ordering();
        record_t   records [$];
   @@ -1726,6 +1775,7 @@
          "ordering":      run_ordering();
          "one_slice":     run_one_slice();
          "two_pages":     run_two_pages();
   +      "n_pages":       run_n_pages();
          "drains":        run_drains();
          "core_reset":    run_core_reset();
          "fabric_reset":  run_fabric_reset();
   @@ -1741,7 +1791,7 @@

      // WATCHDOG
      initial begin
   -    #200us;
   +    #400us;
        fail("watchdog: run did not finish in 200 us");
      end

