Terrazzo-RAE specification
==========================

Terrazzo-RAE applies remote atomic updates for one 400 Gb/s NIC port. Batches
of 128-bit update records arrive on a 512-bit stream. The top hashes each
record's page to one of six identical slices, and each slice sorts its records
by page, reads the touched lines from memory over its own AXI4 port, applies
the updates in arrival order and writes the lines back. Fetch values go back
to the top, which sends one reply packet per batch. The function is set by the
requirements, section 1 (Function). The ports, formats, registers, resets and
the outcome where requests meet are given in the interface specification, and
the slice boundary in Slice partition ports.

We build the block in ASAP7 as two levels: the top ``rae_top`` and the hardened
slice ``rae_slice``, placed six times as ``u_slice0`` to ``u_slice5``. Slice k
serves memory port k. The sizing parameter is ``LANES``, the number of apply
lanes in a slice, planned at 3. Only 3 gives the 108 macros of the
requirements, section 2 (Size): 6 x (6 + 4 x 3) = 108, where 4 would give 132.

Data flow
---------

- The receive stream delivers a flit of four records per cycle. The top checks
  each record, hashes its page and writes it into the staging queue of its
  slice.
- Each slice takes up to two entries a cycle into a 32-entry ingress FIFO, and
  from there one entry a cycle into the open-page table.
- The table collects the records of a page in a bucket region of 32 records.
  A full entry, a close marker or a table overflow drains an entry.
- Dispatch hands a drained page to a free lane context and holds the page
  until its last write response.
- The context reads the page's records, reads each touched line, applies the
  records in arrival order, writes each line back and stores fetch values in
  the reply store.
- A batch is done in a slice when its close marker has been seen and all of
  its records have retired. When all six slices report done, the top gathers
  the fetch values and sends the reply packet.

Top units
---------

The top's own logic synthesizes to about 69,000 cells (``top-synth-2``), most
of them in the port register slices and the staging queues (see Size).

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Receive unpack
     - Accepts a flit only when all four records fit. Checks the record format
       (reserved bits, opcode, duplicate fetch slot, fetch count). Hashes the
       page by an XOR fold to 12 bits, then modulo 6, and broadcasts the four
       records along the south band with a slice number each.
   * - Staging queues
     - One per slice, placed near its column. Eight entries, four writes a
       cycle, up to two entries a cycle into the slice under a credit count
       of 32.
   * - Batch table
     - 16 batch slots with tag, record count, status, the owning slice of each
       fetch slot (16 x 32 x 3 bits) and the done flag of each slice.
   * - Reply gather
     - Reads the fetch values from the owning slices' reply stores and packs
       the reply flits. A batch slot is freed when the last reply flit enters
       the reply register slice.
   * - Port register slices
     - A two-entry register slice on every AXI channel of each memory port and
       on both streams, in the south band near the pins. The fixed burst
       fields (``arlen`` 1, ``arsize`` 5, ``arburst`` INCR, ``wstrb`` all
       ones and the AW twins) are constants driven at the port, and pass
       through neither the slices nor the register slices.
   * - CSR block
     - On ``fabric_clk`` in the north band. AHB-Lite slave, configuration
       registers, counter snapshots, sticky error flags and ``irq``.

After the last flit of a batch, the top puts a close marker for that batch
into every slice's staging queue, behind the batch's records. Every slice
therefore sees every close marker, including those of batches that sent it no
record.

The unpack counts the free entries of each staging queue. An entry comes back
to that count four cycles after it was written, so four entries would let a
slice take only one record a cycle at best, while a flit whose records crowd
onto one slice needs room for up to four at once. With four entries, a bench
of the top with behavioural slices reached 0.63 flits a cycle against the
2.976 / 4 = 0.744 of line rate. With eight it reached 0.93. That bench is not
kept in the repository.

Slice units
-----------

The slice synthesizes to about 91,000 cells at three lanes (see Size) and
holds 18 macros: four ``fakeram_256x64`` in the bucket store, two in the reply
store and four ``fakeregfile_128x64`` in each lane's line buffer. Every slice
input and output is registered inside the slice.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Ingress FIFO
     - 32 entries (records and close markers), two writes and one read a
       cycle. It absorbs the bursts that hash imbalance gives one slice.
   * - Open-page table
     - 16 entries of page, count (0 to 32), batch mask and state. Match,
       allocate and count update complete in one cycle, for one record a
       cycle, with back-to-back records to one page.
   * - Bucket store
     - Four ``fakeram_256x64`` as two banks by record index bit 0, each bank
       256 x 128 bits, addressed by entry and pair. A two-entry write skid.
   * - Dispatch
     - Drained-page queue in age order, 16-entry hold table, one hand-off a
       cycle.
   * - Lane (``LANES`` times)
     - Two page contexts with a copy of their page's records, one apply
       pipeline, a two-entry R beat queue and a 4 KiB line buffer of four
       ``fakeregfile_128x64``. Lane l uses AXI IDs 2l and 2l+1.
   * - Memory arbiter
     - Merges the lanes' AR, AW and W onto the slice port and returns R and B
       by ID. The slice port carries no fixed burst field.
   * - Reply store
     - Two ``fakeram_256x64``, addressed by batch slot and reply slot.
   * - Batch counters
     - For each batch slot a count of page units in flight and a marker flag.

Open-page table
~~~~~~~~~~~~~~~

A record matches the open entry of its page, or takes a free entry. The entry
writes the record into the bucket store at index ``count`` and increments the
count. An entry drains when its count reaches 32, or when the close marker of
a batch in its mask reaches the table. A drained entry stays reserved until
its lane has read all of its records. The next record of a drained page opens
a new entry, so one page can occupy several entries at once.

A record of a new page that finds no free entry waits at the head of the
ingress FIFO until an entry frees. Only when all 16 entries are open, so that
none would free, does the oldest open entry drain to make room (an overflow
drain). We never drain an open entry while another entry is drained, because
that entry frees once its lane has read it, and an open entry of a page
whose earlier entries wait behind the page's hold would gain nothing from
being split. Up to 16 pages streamed into one slice without a break are
therefore applied in full drains of up to 32 records, at 0.76 to 0.89 line
reads a record. A page has one drain in a lane at a time, 32 records in a
drain's life of 300 to 350 cycles, so each such page is applied at 92 to
105 updates per 1,000 cycles while the slice receives up to four of them.
More pages share the slice's three lanes of two contexts, and each gets
less: the slice's rate in all stays between about 330 and 580. No requirement
gives a figure for such a stream. Measured in ``bench-probe-1``, in updates
per 1,000 cycles, with a memory that answers the oldest ready request first
and with one that picks a random ready ID (as the bench's memory does):

.. list-table::
   :header-rows: 1

   * - Pages into one slice
     - In all, oldest request first
     - A page, oldest request first
     - In all, random ready ID
   * - 1
     - 102 to 105
     - 102 to 105
     - 102 to 104
   * - 2
     - 201 to 211
     - 100 to 105
     - 198 to 204
   * - 3
     - 276 to 287
     - 92 to 95
     - 275 to 287
   * - 4
     - 402 to 407
     - 100 to 101
     - 389 to 403
   * - 5
     - 383
     - 76
     - 400 to 409
   * - 6
     - 358 to 360
     - 59 to 60
     - 409 to 421
   * - 8
     - 409 to 416
     - 51 to 52
     - 566 to 576
   * - 12
     - 463 to 470
     - 38 to 39
     - 410 to 431
   * - 16
     - 340 to 344
     - 21
     - 326 to 332

Two limits remain, under this rule and the one before it:

- With 17 or more pages streamed into one slice in turn, the table is all
  open when each new page arrives, and the entry that drains is that of the
  page that comes next, so every drain holds one record (about 50 updates per
  1,000 cycles, measured in a design review run of 17 pages).
- A page that appears in every batch drains at each close marker, with only
  that batch's records of the page, and each of these drains waits for the
  page's hold. When batches come faster than the hold ends, the page's
  drains fill the table, and the whole receive stream then moves one batch
  per hold (about 1,000 to 1,100 updates per 1,000 cycles with one to eight
  records of such a page in each 64-flit batch, against 2,100 without it,
  measured in the same review). This is open.

Bucket store and write skid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane reads records 2p and 2p+1 of an entry in one access to both banks, and
the pair returns two cycles after the accepted request. Reads win the banks.
A table write that meets a read, or finds the skid not empty, waits in the
skid and goes to its bank in the next cycle without a read, in order. A full
skid stops the reads for a cycle, and the table holds its next record while
the skid stays full and a read waits, so neither side starves.

An entry enters the drained-page queue only when none of its writes waits in
the skid. The pending set is the skid's content at the start of the cycle and
the table's write of that cycle. Without this rule a lane can read a record
before it has been written (see Protocol models).

Dispatch and the page hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch hands the oldest drained page that no hold covers to a free context,
one page a cycle. The comparison includes a hold made in the same cycle. A
page is held from the cycle of the hand-off until the write response of its
last line and the landing of its reply writes. The context itself is freed at
its last W beat, so a page can stay held while its context serves another
page. Dispatch stalls while all 16 holds are in use.

Two drains of one page are held or free together, so they leave in drain
order. Pages that are not held overtake a held one, so one page that appears
in every batch does not stop the other lanes.

Lane
~~~~

A context reads its page's records (16 pair reads for 32 records) and builds
the set of touched lines in first-touch order. It issues one line read (two
beats of 256 bits) per touched line in that order. Reads of one ID return in
order, so the lines of a context arrive in first-touch order. The context
applies its records strictly in arrival order, each as soon as its line has
arrived, and writes each line back in full after its last record. A page
touches at most 32 lines, so the two contexts share the 64 line slots of the
line buffer. Word w of slot s sits in macro w mod 4 at row 2s + w / 4.

The apply pipeline has two stages:

- In the issue stage the next record of a context leaves its prefetch
  register and reads its word from the line buffer. The two contexts
  alternate when both have a record ready. Whether the record is the last of
  its line is compared here, from the line and record index that the
  prefetch register holds, to keep the compare off the record select.
- In the apply stage the old word is taken from the read, or from the result
  register when the record directly ahead was to the same word of the same
  line. The ALU computes the new word, which is written into the line buffer
  at the end of the cycle and kept in the result register. A fetch writes the
  old word into the reply queue.

The forward from the result register is one of the two single-cycle loops. It
is needed because a read and a write of one row in the same cycle return the
old word. A record two or more places behind reads after the write has landed
and needs no forward.

Line-buffer port schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has one read and one write port. An R beat writes one row in all
four macros, a write-back beat reads one row of all four, and the apply reads
one macro at issue and writes one macro in the apply stage. The schedule is:

- R beats taken from the slice port wait in a two-entry beat queue. A queued
  beat is written at the earliest in the cycle after it was taken, and owns
  every write port in the cycle of its write.
- The apply writes in the cycle after it issues, so the apply does not issue
  in a cycle that is granted to a beat. When a beat waits and a record is
  ready, the beat goes first. After it has held the apply off for one cycle
  the apply goes next, and the two then take turns.
- Write-back reads and the apply take turns on the read ports in the same
  way, with the apply first. After the apply has held off a write-back read,
  the read takes the next cycle.
- A beat write and a write-back read use different ports, so they can share a
  cycle.
- Write-back of a line starts no earlier than the cycle after the write of its
  last record.
- The lane refuses R only while both entries of its beat queue are taken and
  none is written in that cycle.

The stalls that this schedule causes are counted in Throughput budget.

Batch counting
~~~~~~~~~~~~~~

A slice counts page units rather than records. ``count[b]`` increments when a
record of batch b enters a table entry whose batch mask lacks b, and
decrements at a hold release once for each batch in that hold's mask. A record
retires when the write response of its line has returned, and the hold is
released only after that and after its reply writes have landed, so
``count[b]`` reaching zero after the close marker means that every record of
the batch has retired. The slice then pulses ``done_valid`` for b once. A page
unit sits either in a table entry or in a hold, so a count never exceeds
16 + 16 = 32 and takes 6 bits.

The close marker of batch b drains every open entry of b before any record of
the next batch reaches the table, so an entry never holds records of two
batches. The message model checks this. We keep the 16-bit mask so that the
count rule does not depend on it.

Ordering
--------

Records of one page all go to one slice, and within the slice through one
FIFO into the table in arrival order. The page hold then gives the order of
every word:

- Within one drain, the context applies the records in arrival order.
- Two drains of one page are applied one after the other, because the second
  is handed out only after the last write response of the first.
- The hold ends at the write response, not at the W beat. AXI gives no order
  between a read and an earlier write, even on one ID, so a read of the next
  drain could otherwise return the line from before the write.

The outcomes seen at the ports are listed in the interface specification,
section Ordering.

Throughput budget
-----------------

Line rate
~~~~~~~~~

400 Gb/s of 128-bit records is 3.125 x 10^9 records a second. At 1.05 GHz that
is 3.125 / 1.05 = 2.976 records a cycle, 0.496 a cycle per slice and 0.165 a
cycle per lane with 18 lanes, which is one update every 6.05 cycles in each
lane. We aim at no more than 5 cycles an update, to leave headroom for hash
imbalance.

Lane budget
~~~~~~~~~~~

A page of 32 updates at random word offsets touches 64 x (1 - (63/64)^32) =
25.3 lines on average, so a context moves 50.6 R beats and 50.6 W beats per
page. The memory latency is 96 cycles at the pins plus two register-slice
cycles each way, 100 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, counted in full
     - Cycles, as planned
   * - Record read, 16 pairs
     - 16
     - 16
   * - First line read to first beat
     - 100
     - 100
   * - R beats of 25.3 lines
     - 51
     - 51
   * - Apply of 32 records
     - 32
     - 5 after the last beat
   * - W beats of 25.3 lines
     - 51
     - 51
   * - Last write response
     - 100
     - 0, the hold waits instead
   * - Context time per page
     - 350
     - 223

Counted in full, a context holds a page for 350 cycles, which is 350 / 64 =
5.5 cycles an update with two contexts. Applying each record as its line
arrives and freeing the context at its last W beat brings this to 223 cycles,
or 223 / 64 = 3.5 cycles an update, before contention for the memory port and
the line buffer.

Line-buffer stalls
~~~~~~~~~~~~~~~~~~

Per page at 25.3 touched lines, the write ports carry 50.6 beat writes and
32 apply writes, and the read ports 32 apply reads and 50.6 write-back reads.
At the lane's 112 cycles per page (two contexts at 3.5 cycles per update)
each side is busy about 74% of cycles. These figures are estimates.

The port schedule (see Line-buffer port schedule) stalls the lane in these
cases:

- A ready record waits one cycle for each beat written ahead of it, but never
  two cycles in a row, so under a steady stream of beats the apply issues
  every other cycle.
- A ready record also waits one cycle after each cycle in which the apply
  held off a write-back read.
- With both contexts ready, they alternate at issue, so each waits every
  other cycle.
- A beat waits in the queue while the apply has its turn. Only a full queue
  refuses R, and since the slice has one R channel, that refusal holds the
  beats of every lane of the slice for the cycle.
- A write-back read waits while the apply holds the read ports, one cycle at
  a time, and while the lane's W queue has no room.

Stall counts per page by cause have not been measured. In the workload run on
commit 993efac, R was refused at the slice port in about 400 cycles, against
about 650 with the earlier schedule, in which a lane refused R for a cycle
after each beat that had held off its apply. Letting write-back reads take
turns with the apply cut the cycles in which W waited for data by about a
quarter. These stalls do not set the workload's rate (see Workload).

Memory port
~~~~~~~~~~~

At 0.496 updates a cycle a slice needs 0.496 x 25.3 / 32 = 0.39 lines a cycle,
that is 0.79 R beats and 0.79 W beats a cycle on its port, against one beat a
cycle on each channel. By Little's law about 0.39 x 100 = 40 lines are in
flight per slice. Note that a lane refusing R for a cycle holds the slice's
whole R channel in that cycle, which is why each lane queues two beats.

Batch slots
~~~~~~~~~~~

A batch holds its slot from the cycle the unpack takes its first flit out of
the receive register slice until the last flit of its reply enters the reply
register slice. Counted like the lane budget this lifetime is about 350
cycles, and with queueing about 500. At line rate 2.976 x 350 = 1,042
records are in flight, which 16 slots carry only if a batch holds at least
1,042 / 16 = 65 records, or 16.3 flits. With a lifetime of 500 cycles the
bound is 2.976 x 500 / 16 / 4 = 23.3 flits. Below about 17
to 24 flits a batch, the 16 slots set the rate rather than the lanes. For
example, 8-flit batches of 32 updates to one page give 16 x 32 / 350 = 1.46
records a cycle. The line-rate figure is stated for longer batches, and the
short-batch bench run (``+test=short_batches``) measures and prints the rate
below the bound. Its rate for 8-flit batches to one page (see Workload)
corresponds to a batch life of about 450 to 490 cycles.

Workload
~~~~~~~~

The sustained bench workload (``+test=workload``) sends batches of 64 flits.
Each batch holds 32 updates to each of eight random pages at random word
offsets, and its 256 records are shuffled into a random order over the whole
batch, not grouped by page. Each batch has four fetch records, and the memory
latency is 96 cycles at the pins. Whenever responses of several IDs are due,
the bench's memory answers one of those IDs chosen at random, and every
figure of this section but the last row of the table assumes that order. It
reports ``updates_per_kcycle`` in steady state, and must reach 2,976.

It counts the updates accepted at the receive port over 30,000 cycles after
a warm-up of 8,000, with the receive stream kept full, and fails if the
stream runs empty in the window.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Figure
     - Measured
     - Required
   * - ``workload``, RTL freeze, sign-off bench, seed 1
     - ``updates_per_kcycle``
     - 2,501
     - 2,976
   * - ``workload``, seeds 1 to 4, both simulators
     - ``updates_per_kcycle``
     - 2,396 to 2,533
     - 2,976
   * - ``two_pages``, two pages of one slice alternating
     - ``two_page_updates_per_kcycle``
     - 198 to 204
     - 91
   * - ``short_batches``, 8 flits to one page
     - ``short_batch_updates_per_kcycle``
     - about 1,010
     - none, below the slot bound
   * - ``workload``, seeds 1 to 20, both simulators, random ready ID
       (``bench-probe-1``)
     - ``updates_per_kcycle``
     - 2,396 to 2,614
     - 2,976
   * - ``workload``, seeds 1 to 20, both simulators, a memory that answers
       the oldest ready request first (``bench-probe-1``; 2,457 on the
       sign-off bench, seed 1)
     - ``updates_per_kcycle``
     - 2,268 to 2,492
     - 2,976

The workload misses line rate by about 16%, and this is open. A memory that
answers in order across IDs, which AXI allows as much as any other order,
takes about 4% more from it (106 and 116 updates per 1,000 cycles at the
median of 20 seeds in the two simulators, with medians of 2,412 and 2,380). The lanes are
not the limit, since they are idle most of the time. Each batch spreads its
eight pages over the six slices by the hash, so within a batch one slice
often receives three or four pages while another receives none. The busiest
slice then holds more records than its 32-entry ingress FIFO and its
staging queue can take, and the receive stream waits for it while the other
slices run dry. The open-page table of that slice also holds its next
record while the bucket store's write skid is full and the lanes' pair
reads take both banks (see Bucket store and write skid). In the cycle
model, pages spread evenly by hand reach 3,007 to 3,042, and an ingress FIFO
of 128 records reaches 3,042 to 3,096; that FIFO costs about 8,600 flops a
slice, which the slice's area goal does not allow. Sharing the bucket
store's banks differently gains less than 15% in the model (see Bucket
store bank arbitration in the design review).

Protocol models
---------------

Arrival order of updates to one word is the block's main job, so the protocol
and the slice pipeline are model-checked in Murphi. The message model follows
this specification, and the pipeline model follows the bucket store and the
lane as they were written in the RTL when the models were run. Both models are in ``model/`` and run
with ``make model`` outside CI. Each verifier uses four threads and must
finish within five minutes, and a run cut off by that limit fails.

Message model
~~~~~~~~~~~~~

The message model has the ingress queue, the open-page table with its
drained-page queue, dispatch with its hold table, two lanes of two contexts,
the bucket store, a memory that performs requests in any order across IDs and
in order within one, the reply store and the batch counters. A read and a
write of one ID are not ordered against each other, as in AXI. A message that a
state does not expect is an error. The size is the smallest at which requests
collide: one slice, two pages, two batches, up to three records, two table
entries of two records each, two holds.

It checks:

- order: a record is applied to the value left by the record before it to the
  same word, and a fetch returns that value
- data: once the run is quiet, memory equals the records applied one after
  the other
- the page hold: no two holds cover one page, every busy context and every
  write in flight is covered by a hold of its page
- batch completion: done is reported only after every record of the batch has
  retired and every fetch value has reached the reply store, and from every
  state a state with both batches done can be reached
- deadlock: every state other than the quiet end has a successor

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps one clock cycle per rule with all registers taking
their next values from the start of the cycle. It has the table entries, the
bucket banks with their arbitration and write skid, the queue of closed
entries, the drained-page queue, the hold table and one context with its
record read, line read, apply issue, apply stage, result forward, write-back
and write responses. The other lanes and the other context appear only as
inputs that take the bucket banks, the R channel, the issue slot or the
write-back. The size is two pages of one line with two words, up to three
records and two close markers, two table entries of three records, and a skid
of two. It checks order and data as above, that a lane reads only records that
have been written, that an R beat and an apply never write the line buffer in
one cycle, and that the run can always complete.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time, 4 threads
     - Result
   * - Message model
     - 790,485
     - 2,455,911
     - 23 s
     - pass
   * - Pipeline model
     - 129,611
     - 3,129,549
     - 33 s
     - pass
   * - Message model, four records, not in ``make model``
     - 14,123,157
     - 49,362,463
     - 604 s
     - pass, over the time limit
   * - Pipeline model, four records, not in ``make model``
     - 1,026,975
     - 26,248,169
     - 331 s
     - pass, over the time limit
   * - Message model, hold released at the last W beat
     - stops at the error
     - trace of 24 steps
     - under 1 s
     - fails as intended, record applied out of order
   * - Pipeline model, skid rule off
     - stops at the error
     - trace of 7 cycles
     - under 1 s
     - fails as intended, lane reads an unwritten record

The two failing runs are made by ``make model`` from the switches
``HoldToResponse`` and ``SkidRule``, and their traces are kept in
``model/counterexamples``. We also ran the pipeline model by hand with one
rule broken at a time, and each was found in a trace of 20 cycles or fewer:
without the result forward a record is applied to a stale word, an apply
issued in the cycle of an R beat meets the beat at the write ports, and a
write-back started before the last apply write leaves memory wrong. The
message model with a single hold passes (104,421 states), so a full hold
table stalls dispatch without deadlock. Both models also count cover points,
among them a forwarded result, a full skid holding the table, two entries of
one page and a drained page waiting for its hold, and every one is reached.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

- An entry must not enter the drained-page queue while one of its writes
  waits in the skid. In the trace a one-record batch is closed while other
  lanes hold the banks. The entry drains and is handed out, and the pair read
  wins the bank ahead of the skid seven cycles after the record arrived.
- The hold must last until the write response. In the trace a page's second
  drain goes to the same context as its first, and its read is performed
  before the first drain's write.
- Entries enter dispatch in the cycle after they drain. A hand-off from the
  queue in the cycle of the drain is not assumed.
- The table's batch mask never holds two batches (see Batch counting).
- A forward from the result register alone is enough, given that a read in the
  cycle of a write to the same row returns the old word.
- The apply issue yields to an R beat in the cycle the beat is taken, since
  the beat is written in the next cycle.

Bench cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is reproduced at the ports by the testbench:

- Skid (``ordering`` and ``short_batches``). Several full pages that hash to
  one slice are sent back to back, so that its lanes read bucket pairs, and
  are followed at once by a one-flit batch with one fetch record to another
  page of that slice. The fetch must return the old word, and the word must
  change by exactly that record.
- Hold until the write response (``ordering``). A fetch add to word W of page
  P in one batch is followed by a fetch add to W in the next batch. The bench
  memory answers reads at once, and performs a write only when it returns its
  response, some 300 cycles late. The second fetch must return the value
  after the first add.
- Forward and port schedule (``workload`` and ``backpressure``). Runs of
  records to one word of one line, alone and interleaved with another word,
  while R beats of other pages of the lane arrive, must give the same words
  and fetch values as the reference model.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Resets, malformed records, credits, the reply gather and packets, and the
  reuse of a batch slot.
- More than one line per page. Several lines would exercise line order within
  a page and line-by-line write-back, which the RTL does and the models do not.
  The order of lines within a page is free at the ports.
- Opcodes. Every record adds one, which is enough to see order and lost
  updates.
- The message model applies a page's records and issues its line write as
  single steps. The cycle-level behaviour of the apply is in the pipeline
  model only.
- The pipeline model has one context. Dispatch with two or more contexts in
  one cycle, and the hold comparison within a cycle, are in neither model.
- A close marker drains every open entry of its batch in one cycle in the
  model. The RTL drains one a cycle.
- Both models passed with four records, but each took over five minutes, so
  ``make model`` uses three.
- The lane's two-entry R beat queue and the turns that the apply takes with
  the beats and with write-back reads came after the models were run. The
  pipeline model keeps the earlier schedule, in which a beat is written in
  the cycle after it is taken, the apply yields to it in that cycle, and R is
  refused for a cycle after a beat has held off the apply. That a beat and an
  apply never write the line buffer in one cycle is an assertion in the RTL.

Size
----

The requirements, section 2 (Size), estimate about 50,000 cells a slice and
30,000 at the top, about 330,000 in all. The first synthesis at three lanes
gave about twice that. As the requirements allow, we correct the planned size
and keep ``LANES`` at 3, which keeps the 108 macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Cells
     - Registers
     - Note
   * - ``slice-synth-1``
     - slice
     - 100,327
     - 34,631
     - fixed burst fields still at the slice port
   * - ``slice-synth-2``
     - slice
     - 90,580
     - 34,574
     - without the fixed burst fields, forty scan chains
   * - synthesis of commit 993efac
     - slice
     - 92,067
     - 35,396
     - lane beat queue, no run record yet
   * - ``top-synth-1``
     - top
     - 68,526
     - 22,542
     - slices as black boxes
   * - ``top-synth-2``
     - top
     - 69,305
     - 22,834
     - slices as black boxes

We plan on about 91,000 cells a slice and 69,000 at the top, so the block
holds about 6 x 91,000 + 69,000 = 615,000 cells and 108 macros. Each level
stays below the 110,000 synthesized cells that one sign-off level can take.

Half of a slice's registers are the lane contexts' copies of their pages'
records, 32 records x 87 bits x 2 contexts x 3 lanes = 16,704 flops. The
ingress FIFO adds 3,845 and the lanes' line tables 4,416 (``slice-synth-1``).
Reading the records from the bucket store again, instead of copying them,
would remove most of the copy. That RTL change has not been made. At the top,
most registers sit in the port register slices (two entries on each AXI
channel of six memory ports and on both streams) and in the six staging
queues.

Floorplan
---------

The outline is 1.4:1, with two rows of three slices. The front row (south)
holds ``u_slice1``, ``u_slice3`` and ``u_slice5``, and the back row
``u_slice0``, ``u_slice2`` and ``u_slice4``, from west to east, so that each
column carries two adjacent memory ports. The pin order and sides follow the
requirements, section 4 (Floorplan).

Slice outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - ``fakeram_256x64``, 6 per slice
     - 16.72 x 42.0 um
     - 6 x 702 = 4,213 um2
   * - ``fakeregfile_128x64``, 12 per slice
     - 8.36 x 33.6 um
     - 12 x 281 = 3,371 um2
   * - Macros
     -
     - 7,584 um2

The slice core is sized from the synthesized netlist for 62% starting
utilization over cells and macros, with every flop counted as the scan flop
that it becomes and the height 0.92 of the width. Its edges sit on a 2.16 um
grid with a 2.16 um margin to the outline. For the netlist of
``slice-synth-2`` this gave a core of 216.00 x 198.72 um and an outline of
220.32 x 203.04 um (``slice-place-3``). Of that core's 42,924 um2, 62% is
26,613 um2. The macros take 7,584 um2 of it, which leaves about 19,000 um2 for
about 90,600 cells, or 0.21 um2 a cell. The lane's R beat queue brought the
netlist to 92,067 cells, and the outline to 221.62 x 205.20 um
(``slice-place-4``), which places at 64.1%. The netlist of the RTL freeze has
91,854 cells and an outline of 221.18 x 205.20 um (``slice-route-5``).

The outline is computed from the netlist, so it moves with the RTL, and the
die follows from the slice abstract. The first estimate of 160 x 147 um
assumed 55,000 cells at 0.13 um2 each.

Die
~~~

From south to north the die holds the south band, the front row, the
horizontal channel, the back row and the north band. The figures are those of
the latest top placement (``top-place-3b``). The revised column is derived
from the same floorplan rules (see Revised outline).

.. list-table::
   :header-rows: 1

   * - Item
     - Base outline
     - Revised outline
   * - Die
     - 751.09 x 536.49 um
     - 751.09 x 514.89 um
   * - South band
     - 83.97 um
     - 83.97 um
   * - Front and back rows
     - 205.20 um each
     - 205.20 um each
   * - Horizontal channel
     - 13.77 um
     - 9.72 um
   * - North band
     - 28.35 um
     - 10.80 um
   * - Vertical channels
     - 9.99 um
     - 9.99 um
   * - West and east margins
     - 33.13 um
     - 33.13 um

- The south band holds the port register slices, unpack, staging queues,
  batch table, reply gather, and the fan-in of every bus into the south pin
  order. It is the block's hardest routing.
- The north band holds the CSR block under the AHB-Lite pins. It is 28 um so
  that about 11 um remain once the revised outline has taken its strip.
- The channels are 10 um between the columns and 14 um between the rows,
  rounded down to the placement grid. The vertical channels keep no rows.
  The horizontal channel keeps rows in its middle, 2 um clear of both slice
  rows (about 10 um in the base outline and 4.3 um in the revised one). They
  hold a receiver under each output pin of the back-row slices, which drives
  the run over the front row to the band, and the repeaters of the wires
  between the two bands. Without them those wires ran 430 to 470 um with no
  repeater site, and the slices' own output drivers drove the 220 um runs to
  receivers in the band (312 pins over the slew limit in ``top-signoff-3``).
  Each receiver's run over the front row ends at a landing buffer in the
  band's top rows under the same pin, and the layout tools may neither buffer
  nor resize the run: left to repair, routed repair strung about ten small
  buffers along it, and ``u_slice2``'s memory requests missed setup by 71 ps
  at sign-off (``top-route-10``).

The rows set the height: 83.97 + 2 x 205.20 + 13.77 + 28.35 = 536.49 um, in
whole rows. At 1.4:1 the width is 751.09 um. The three columns and their two
channels take 3 x 221.62 + 2 x 9.99 = 684.83 um, which leaves 33.13 um at the
west and east edges for the clock, reset, scan and flag pins.

The south band was planned at 40 um, and the second review made it 50 um so
that the back-row buses can shift in the band (see Memory buses). At 50 um it
could not hold the top's own logic. About 20,000 cells went into the channels
and side margins, and the busiest cut of the band asked for 1,737 wires
against 1,721 free M4 and M6 tracks (``top-groute-1``). At 70 um the band
has 2,405 free tracks, and its busiest cut used 1,424 of them, 59%. Later the
top's logic was kept out of the rows and channels by a soft blockage. With
all of it in a 70 um band the band itself overflowed by 128,098 tracks, so it
is now 84 um (``top-place-2``). The latest run, with the CSR kept as a module
(``top-groute-3b``), still overflows by 34,773 tracks on its global routes and
misses setup there by 269 ps, and results have swung between netlists that
differ in a few hundred cells, so the band's height is not settled yet. These figures rest on ideal clocks and the slice's placed
view, and are estimates.

Memory buses
~~~~~~~~~~~~

Each slice has its memory pins in a window of about 144 um on its south edge,
four M5 tracks (three M7 tracks) a pin, in the interleaved order with the
data handshakes in the middle, and record pins west and reply and control
pins east of it at three M5 tracks a pin; the whole row of 968 pins spans
9 to 214 um of the slice's 222 um. The requirements, section 5 (Risks), name
the crossing of the back-row buses as the main routing risk.

The window was first about 65 um wide at two M5 tracks a pin. Every
back-row pin ends a run of about 220 um over the front-row slice, where no
repeater can stand, and with the pins 1.5 M7 tracks apart the runs lay on
neighbouring tracks: three quarters of a run's load was coupling to the
next run, and 322 run ends broke the 320 ps slew limit at sign-off
(``top-signoff-7``). Spread over the edge, the runs keep a free track
beside them more often, and 62 ends remained over the limit
(``top-route-20``). The handshakes moved to the middle of the window with
it: ``mem_wready`` and ``mem_rvalid`` enable every data register of their
channel, and from the east end of the wider window the slice missed setup
by 6.8 ps.

- A back-row bus runs straight south on M7 over the front-row slice, which
  routes only up to M6, and makes its westward shift of about half a window in
  the south band into the even port of its column. This wire is about 220 um
  long, and no repeater can stand on it.
- A front-row bus shifts east in the south band into the odd port.
- The unpack broadcasts the records along the band to the staging queues.

The bus shift is not made in the horizontal channel. A slice's memory port of
about 640 wires (the fixed burst fields stay at the top) in the first 65 um
window was 9.8 wires per um, so a shift of half a window put about 320 wires
through one cut across the channel. A 10 um channel has about 208 M4 and 156 M6 tracks,
364 in all, so the shift would fill it to 88% before power, clock and the
channel's own signals, and the revised outline leaves under 10 um.

Pins
~~~~

The south edge carries, from west to east: the receive stream, memory ports 0
to 5 with read and write data interleaved by byte lane, then the reply stream.
That is 531 pins per stream and 696 per memory port, 5,238 in all over the
south edge. They alternate between M5 and M7 at a pitch of 0.128 um, the
widest multiple of 16 nm at which they fit between 10 um clearances at the
corners. AHB-Lite is on the north edge, clocks, resets and scan on the west,
interrupts and error flags on the east.

Every west and east pin sits below 0.9 x 0.96 of the base height, less one pin
pitch, so that it is also outside the northern tenth of the revised outline.
With the base height of 536.49 um and the side pitch of 0.48 um, the bound is
0.864 x 536.49 - 0.48 = 463.05 um. The revised height is 0.96 of the base in
whole rows, 514.89 um, so its northern tenth starts at 463.40 um, and the
pitch keeps the bound clear of that rounding. The floorplan check applies this
bound to both outlines.

Revised outline
~~~~~~~~~~~~~~~

As the requirements, section 6 (Outline change), set out, the revised outline
gives up a strip of 4% of the height along the north edge, 21.60 um in whole
rows. The slice databases and the RTL stay as they are, and only the top is
re-placed, re-buffered and re-routed.

- The back row moves 4.05 um south, so the horizontal channel becomes
  9.72 um.
- The north band gives up the remaining 17.55 um and keeps 10.80 um.
- The north pins move down with the edge and keep their order.
- The south, east and west pins and the front row keep their exact positions.

Since the back-row buses make their shift in the south band, the channel
between the rows carries no bus shift. No run record covers the revised
outline at the 84 um band. In the revised floorplan of ``top-groute-1``, with
the 70 um band, all 5,375 south, west and east signal pins kept their base
positions.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty
     - Serves
   * - ``core_clk``
     - 952 ps (1.05 GHz)
     - 30 ps setup, 8 ps hold
     - everything except the CSR block
   * - ``fabric_clk``
     - 2 ns (500 MHz)
     - 60 ps setup
     - the CSR block, ``irq`` and the flags

The two clocks are asynchronous. Setup is checked at SS (0.63 V, 100 C) and
hold also at FF, with 5% OCV. There are two modes: ``func``, and ``shift``
with both clocks at 10 ns and ``scan_en`` at 1. The port budgets of the
requirements, section 3 (Targets), apply in ``func`` only, counted from the
mean clock arrival at the port registers.

``core_clk`` enters on the west. The top builds one tree for its own flops and
the six slice clock pins, balanced to the slices' internal insertion delay.
Clock gates are ASAP7 ICG cells with their test enable on ``scan_en``, one for
each lane context, each queue and each register group.

Clock tree
~~~~~~~~~~

A slice's flops sit 269 to 357 ps behind its clock pin at SS (the slice
view's clock tree paths, 316 ps on average in ``slice-signoff-3``). For no
skew between the top's registers and the slices', each slice pin must see the
clock that much earlier than the top's registers, so the top's insertion
delay is bound by the slowest slice pin plus 316 ps.

The pin enters on the west, in the horizontal channel. Buffers can stand only
in the south band, the north band and the two side margins, since the
vertical channels keep no rows and the horizontal channel's rows are kept
for receivers and repeaters. The shortest route to the farthest slice pin (the
east column's front slice) runs about 500 um along the band and 117 um up
its vertical channel. With a strong buffer every 90 um that is about 280 ps
at SS, so the top's registers can be balanced at about 600 ps. Below the
band's taps, the top's registers hang behind 146 clock gates (20,787 of
22,834 flops), which add the gate and two or three levels of their own tree,
about 150 ps, so the band's taps are due at about 450 ps. The skew of the
port registers must stay within 47.6 ps of their mean (5% of the period),
the sign-off bound on ASAP7.

The stock tree builder balances the slices and the gated groups. Under a
skew limit of 25 ps it also kept back 94 ps for what legalizing and routing
might add, and padded every branch to the latest sink to make up for it;
the tree builder itself names about 106 ps as a limit that leaves room.
Its figures at the tree stage, on placement parasitics (estimates; the
records are in ``runs/top-route-8.rst``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Slice pins
     - Clock gates
     - Top flops, median (p5 to p95)
     - Setup before repair
   * - stock, skew limit 25 ps (``top-route-7``)
     - 563 to 597 ps
     - 686 to 885 ps
     - 923 ps (912 to 942)
     - -97.4 ps, 1.19 ns
   * - stock, skew limit 106 ps (``top-route-8``)
     - 415 to 445 ps
     - 522 to 714 ps
     - 748 ps (733 to 776)
     - -78.1 ps, 0.48 ns
   * - the same with BUFx8 to BUFx16f
     - 439 to 451 ps
     - 518 to 703 ps
     - 748 ps (733 to 776)
     - -68.8 ps, 0.48 ns

Cloning the gates changed nothing on an earlier placement, and stronger
cells made the tree neither shallower nor faster. The flow builds the stock
tree at a skew limit of 106 ps. Routed, its registers sit at 692 to 774 ps
(median 725) and the slices' pins at 366 to 408 ps, so the slices'
registers, 269 to 357 ps behind their pins, stay level with the top's. That
is still about 125 ps over the derivation above. The designed trunk of the
derivation, from the west pin along the band with taps under each slice
column and region trees below, has not been built.

Clock gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate sits ahead of its own subtree, so the tree clocks it earlier than the
registers that launch its enable, by the depth of that subtree. Each batch
slot's 155 registers span about 450 um of the band, because every staging
queue reads them, and their gate sat four buffer levels deep, about 290 ps
before the receive slice's registers that launch its enable through about
620 ps of match logic (``top-route-10``: -29.5 ps in the flow). The paths
out of the slots' registers keep 480 ps or more. After the tree, a gate
whose enable still has less than 20 ps of slack on the placement estimate
therefore takes its clock through up to four BUFx2 delay buffers, one at a
time, as long as the paths out of its registers keep 150 ps. The paths into
those registers gain the same, and hold is repaired after this step. Gates
with a register at a port keep their clock, since the port budgets count
from the mean arrival at the port registers. In the base outline 21 gates
take 53 buffers; records in ``runs/top-route-17.rst``.

Two other steps were tried on the same class and dropped:

- Splitting each gate whose registers spread over more than 200 um into
  copies, one for each stretch of about 150 um, with the same clock, enable
  and test enable. The copies were clocked about 140 ps later than the whole
  gates, and the flow's setup went from -30.3 ps to -24.9 ps (``top-route-13``).
  The equivalence check of the layout netlist with the RTL then ended with no
  answer: 2,185 registers found no partner, with the project's options, with
  copied clock gates allowed, with library clock gates read as enables, and
  with the resets named.
- A stronger gate (ICGx4 for ICGx1) on each split group: the tree came out
  different in both outlines, and the routed setup was worse (-32.0 ps
  against -24.9 ps in the base, ``top-route-14``).

Every crossing between the domains sits behind a synchronizer wrapper:

- Configuration reaches the core as one word over a request and acknowledge
  handshake with held data.
- A counter read asks the core for a snapshot by the same handshake.
- Error events and the core's ``configuration needed`` level reach the fabric
  through two-flop synchronizers.

The transfer data register is not reset by ``fabric_rst_n`` and loads only
while the request and the synchronized acknowledge are both low. A fabric
reset during a transfer then cannot change the word that the core captures.

Resets
------

What a reset of each domain alone does is specified in the interface
specification, section Resets. The implementation follows these rules:

- ``core_rst_n`` is asserted asynchronously, released through a two-flop
  synchronizer and used as a synchronous reset. ``fabric_rst_n`` is HRESETn,
  already synchronous to ``fabric_clk``, and is used directly.
- Each domain's reset is ORed into the enable of every clock gate of that
  domain, so every gated group is clocked throughout its reset.
- The core keeps a ``configuration needed`` level instead of sending its reset
  state across. The core reset sets it, only a completed configuration load
  clears it, and the CSR starts a transfer whenever it sees the level set and
  no transfer is open. A core released before the fabric therefore still gets
  its configuration once the fabric leaves reset.
- The core holds ``rx_tready`` low and issues no memory request from the first
  edge of its reset until a configuration has been loaded.
- The synchronized core reset reaches each slice through one register, placed
  towards the slice's pin, and each top unit through its own register three
  stages after the slices' pin. A slice applies its reset three cycles after
  its pin, so the slices' internals and the top's units enter and leave reset
  on one edge, four edges after the synchronizer. No request left in a slice
  then meets a top unit that has already left reset.
- ``rx_tready``, ``rpl_tvalid`` and every valid and ready of the memory ports
  are gated by the synchronized reset itself, so these handshakes close on
  the first edge of a reset, before the units are reset. On commit 5564aef,
  without this gating, the ``core_reset`` bench run failed on a memory
  request in the first cycles of a core reset. The shortest core reset is
  given in the interface specification, section Resets.
- ``core_rst_n`` must also reset the memory side and the stream peers, which
  must discard every open transfer before it is released. This is an
  integration requirement. A response to a request from before the reset
  would otherwise reach a context or hold that now serves another page.

Power
-----

Static IR drop is held to 3% of the supply per rail, as the requirements,
section 3 (Targets), demand. The drops of the two levels add, so the budget is
shared between them, with 1% inside a slice and 2% in the top.

- Slice: M1 and M2 rails, M5 and M6 straps, supply pins on M6. Macro grids
  join the SRAMs' M4 pins.
- Top: the same in the bands and channels, sparse M7 straps landing on the
  slices' M6 pins, and an M8 and M9 mesh. Feed points are the bumps, VDD and
  VSS in a staggered array at 50 um per rail, each under a 16 um landing on
  M9.

The SRAMs count 3.0 mW for each ``fakeram_256x64`` and 2.2 mW for each
``fakeregfile_128x64``, so a slice's macros draw 6 x 3.0 + 12 x 2.2 = 44.4 mW.
The first estimate gave a slice about 60 to 75 mW with its logic, for 50,000
cells. Six such slices over the 751.09 x 536.49 um die (0.403 mm2) make about
0.9 to 1.1 W/mm2 before the top's own logic. The slice figure has not been
updated for the synthesized size, and all of these are estimates until the
workload run gives the activity.

Top power grid
~~~~~~~~~~~~~~

The top carries the current of the six slices from the bumps down to their M6
supply pins, and that of its own logic in the bands. Each slice draws
155.58 mW at TT in its sign-off run (``slice-signoff-3``), which is 222 mA on
each rail at 0.7 V. Our own analysis of ``top-route-4`` gives the top's logic
80 mW at 10% activity. The die therefore draws about 1.01 W, 1.45 A on each
rail, or 2.5 W/mm2 over its 0.403 mm2. Over a slice (221.62 x 205.20 um) the
density is 3.4 W/mm2, or 4.9 uA per um2 on each rail, and this density sizes
the grid.

The bumps stand 50 um apart on each rail, with VDD and VSS staggered by 25 um
in both directions. The die holds 165 VDD and 140 VSS bumps, so a VDD bump
carries about 9 mA and a VSS bump about 10 mA. The first VSS bump row lies
50 um from the south edge, above the south band's logic. M8 and M9 may be at
most 2 um wide, so a bump's 16 um pad is not drawn on M9. The bump instead
feeds every strap of its rail under the pad at seven points 2.4 um apart, and
the analysis and sign-off take these points as the rail's sources.

From a bump the current passes these layers to a slice:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps of one rail
     - Pitch
     - Vias down at each crossing
   * - M9, vertical
     - three of 2.0 um, 6 um apart, under each bump column
     - 50 um
     - 17 x 18 cuts to M8
   * - M8, horizontal
     - 2.0 um
     - 10 um
     - 26 x 7 cuts to M7
   * - M7, vertical
     - 0.544 um
     - 21.6 um
     - 4 x 7 cuts to the slice pins
   * - Slice supply pins, M6
     - 0.288 um, 38 on each rail
     - 5.4 um
     - inside the slice

About ten M7 straps of each rail cross a slice, so a slice is fed through
about 380 via arrays on each rail, 0.6 mA each.

We estimate the drop at the worst point of a bump's 50 x 50 um cell over a
slice, 25 um from the bump in each direction. A strap that is fed at one end
and collects a uniform density J from a band of width P over a length L drops
J P r L^2 / 2, where r is its resistance per um. The kit's extraction rules
give M7 0.40, M8 0.34 and M9 0.36 ohm per square.

.. list-table:: Estimated drop over a slice, 4.9 uA per um2
   :header-rows: 1

   * - Path
     - First grid
     - Revised grid
   * - M9, from the pad's edge to mid-way between bumps (P 50 um, L 17 um)
     - 7.9 mV (one 1.6 um strap)
     - 2.1 mV (three 2.0 um straps)
   * - M8, from the bump column to mid-way between columns
     - 7.6 mV (1.6 um at 25 um, L 24.2 um)
     - 1.3 mV (2.0 um at 10 um, L 18 um)
   * - M7, between M8 crossings (P 21.6 um)
     - 6.1 mV (L 12.5 um)
     - 1.0 mV (L 5 um)
   * - Vias down to the slice pins
     - 0.5 mV
     - 0.2 mV
   * - Sum
     - 22 mV, 3.1%
     - 4.6 mV, 0.7%

The first grid, with one 1.6 um M9 strap under each bump and 1.6 um M8 straps
at 25 um, cannot hold the top's 2% share (14 mV) over a slice. The revised
grid leaves most of the share to the bands' own rails and to the error of
this estimate. It takes no signal track, since the top routes signals only up
to M7.

Our static IR analysis agrees. The slices draw the power of their own
analysis in it, and the top is fed at the bump points. The revised grids were
built by the router's grid generator on the routed database of
``top-route-4`` and analysed with the same parasitics. All of these figures
are estimates.

.. list-table:: Worst drop at a standard cell, 10% activity
   :header-rows: 1

   * - Top grid
     - Top VDD
     - Top VSS
     - Slice and top, VDD
     - Slice and top, VSS
   * - First grid (``top-route-4`` as routed)
     - 3.22%
     - 3.87%
     - 3.75%
     - 4.38%
   * - M8 of 2.0 um at 10 um alone
     - 1.60%
     - 2.47%
     - 2.13%
     - 2.98%
   * - Three M9 straps under each bump alone
     - 1.96%
     - 2.59%
     - 2.50%
     - 3.10%
   * - Revised grid, both
     - 1.43%
     - 1.83%
     - 1.96%
     - 2.34%
   * - Revised grid, and M5 straps at 2.7 um
     - 0.84%
     - 1.17%
     - 1.38%
     - 1.68%

- The slice's own share is 0.54% on VDD and 0.51% on VSS (``slice-route-2``).
- The slices draw 144.0 mW each in the analysis, 7% below their sign-off
  power, so the slices' part of the top's drop reads about as much low.
- In the revised grid the worst top drops lie on two rows of the south band
  (y = 22 and 59 um), where clock buffers abut on one pair of M1 and M2
  rails between M5 straps 5.4 um apart. Elsewhere the top stays under 1.0%.
  M5 straps at 2.7 um, as in the slice, halve that rail drop. They also
  double the M5 straps and the M2 to M5 via stacks in the south band, the
  block's hardest routing, so we take them only if the band still routes.
  That trial was analysed with parasitics extracted on its own database,
  1.8% more capacitance in all, because its new M5 straps overlap wires
  routed before them.
- The analysis draws a slice's whole current at one node joined to all of its
  pins. The drop at that node (6.8% in the revised grid) is reported apart and
  not judged, and the top has no cells over the slices. The drop at the
  slices' pins therefore rests on the estimate above.
- Sign-off takes 0.40 ohm per square on M8 and M9. On the first grid its ir
  check read VSS 2.43% at (253.4, 22.1) um in the south band and VDD within
  2% (``top-route-6``), less than our analysis.

Sign-off's ir check draws each slice's current from the middle of each of
its 38 M6 supply straps, which all lie on the slice's vertical centre line.
The top's grid therefore has to carry 6 mA into each of those points. With
the core grid's M7 straps crossing the slices at 21.6 um, the centre line lay
up to 12 um from the nearest M7 strap along a 0.288 um M6 strap, and the
check read 7.53% on VDD and 7.34% on VSS at the slices' centres on
``top-route-8``, though the cells of the top stay within 1.5%. A slice grid
now lays the top's M7 over each slice against its pins: an M7 pair
straddles the centre line, each strap 0.34 um from it, and the other M7
straps keep the 21.6 um pitch from that pair. The core's M8, 2 um at a 6 um
pitch, runs over the slices too. M8 laid over the slice straps instead was
tried and dropped (see the table).

We judged the grid on the routed database of ``top-route-8``, laid again by
the grid generator, with the slices drawing 155.6 mW each and the kit's
resistances that sign-off takes, in sign-off's solver and in the layout
tool's newer one. These are estimates.

.. list-table:: Drop at the slices' centres, in sign-off's solver
   :header-rows: 1

   * - Grid over the slices
     - VDD
     - VSS
   * - Core grid (``top-route-8``)
     - 7.53%
     - 7.34%
   * - M7 pair on the centre line
     - 3.44%
     -
   * - The pair, and core M8 at 6 um
     - 2.52%
     -
   * - The pair, and M8 over the slice straps
     - 2.49%
     - 2.67%
   * - The same, and core M8 at 6 um
     - 2.49%
     - 2.68%

The newer solver spreads a slice's current along its straps and reads 1.73%
on VDD for the core grid and 1.04% on VDD and 0.87% on VSS with the pair and
the core M8 at 6 um. What is
left in sign-off's solver lies in M8, which has to carry each slice's whole
current sideways to the nearest bump column of its rail: 13 to 25 um for the
outer slices on VDD and the middle ones on VSS. M8 cannot be denser (2 um at
most, 1 um apart), and the grid generator leaves out M9 straps closer than
6 um, so a fourth strap under each bump could not be laid.

The whole grid, the dense M8 and M9 included, is laid at the floorplan, so
that routing sees every strap and via. It used to be laid after routing over
a coarser mesh of the same rails, M5 to M7 straps and slice grids. The dense
M8 then drew the ends of the M7 straps out by up to 2 um to reach it, at the
slices' edges, where signal wires already ran: 342 markers in the revised
outline, and routing the 321 nets again left two M7 shorts there
(``top-rev-route-7``). Laid at the floorplan, both outlines route with no
violation (``top-route-13``, ``top-rev-route-8``) and the same grid gives the
same IR figures.

Scan and test
-------------

Every flop except those of the reset synchronizers is a scan flop. The kit's
scan flop has only an inverted output, so chains invert. Functional flops use
synchronous reset because no ASAP7 scan flop has an asynchronous one, and
``scan_mode`` bypasses each reset synchronizer.

Chains hold at most about 1,000 flops of one clock domain each and are
stitched by location. Eight chains a slice gave 4,328 flops a chain
(``slice-place-2``), so each slice now has 40 chains on its own ports. At the
34,574 flops of ``slice-synth-2`` they hold 864 or 865 flops each
(``slice-place-3``), and at the 35,396 of the lane change about 885. The top's
15 core chains held 1,310 flops each (``top-groute-1``), so it now has 23,
with at most 988 flops (``top-place-2``), and one chain for the fabric domain.
The top brings the 240 slice chains and its own 24 to the west edge, 264 in
all (``scan_in[263:0]``), numbered as in the interface specification, section
Scan.

Timing
------

SLVT cells are at most 25% of the cells. They go first to the two
single-cycle loops named in the requirements, section 5 (Risks):

- each lane's apply path: 64-bit add or compare, operation select and the
  forward mux back into the ALU input
- the open-page table's match and allocate: 16-entry page compare, allocation
  and count update

Every other path, including each top-to-slice wire, runs from a flop to a
flop and is expected to close at LVT. The placed slice met setup with no SLVT
cell (``slice-place-4``), and the placed top used 4.55% SLVT cells
(``top-place-3b``). Both rest on ideal clocks and typical-only SRAM views, and
are estimates.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input and output is registered inside the slice, so the period at
each slice port is split between the slice and the top's wire. The top gets
the larger share, since a back-row slice's bus runs about 220 um over a
front-row slice with no repeater (see Memory buses).

.. list-table::
   :header-rows: 1

   * - Item, ``func`` mode
     - Value
   * - Input and output delay outside every slice port (the top's share)
     - 620 ps, 65% of the 952 ps period
   * - Left inside the slice
     - 332 ps
   * - Load on every slice output
     - 35 fF (the top's M7 wire and its flop)
   * - Driver of every slice input
     - ``BUFx4_ASAP7_75t_L``
   * - Driver at every slice output pin
     - ``BUFx12f_ASAP7_75t_L``
   * - Driver and load at every port of the top
     - ``BUFx4_ASAP7_75t_L``, 10 fF

The budgets are counted from the mean clock arrival at the port registers, as
the top's own port budgets are.

RTL freeze
----------

The RTL is frozen at commit 0c00e8b. Two changes to the logic came after
the earlier freeze at d484806, each with a bench run that fails without it:

- 2ce8afe, slice: the open-page table makes an overflow drain only when all
  16 entries are open (see Open-page table). Before it, two pages streamed
  into one slice turned every drain into a one-record drain and the block
  fell to about 9 updates per 1,000 cycles (``+test=two_pages``).
- 0c00e8b, top: each memory port holds its ``rready`` and ``bready`` low
  until its own unit reset has ended, four ``core_clk`` edges after the
  synchronized reset (see Resets in the integration notes). Before it, every
  port took and dropped R beats and B responses at edges 3 to 6 after the
  release (the reset check of ``+test=core_reset``).

Both levels were synthesized and laid out again from this commit, and both
outlines of the top. Any later RTL change needs a new synthesis and layout
of the level it touches and a new freeze commit here.
