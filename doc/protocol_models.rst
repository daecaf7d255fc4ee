Guadiana-IOC protocol models
============================

We model-check the host protocol, the tracker and the pipeline in Murphi.
The models were written and run alongside the first version of their RTL,
which was then brought in line with what they found. There are two models under ``model/``, both run
by ``make model`` with Rumur. They run outside CI. Each model is cut to the
smallest size at which requests still collide. Data is a single bit, and every
line address maps to one set. The models use the identifiers of the
Guadiana-IOC architecture (Pipeline, Misses and the host side, Translation
table and drains), and this document records what they found and what we had
to decide where the plan says nothing.

Host protocol model
-------------------

``model/host_protocol.m`` works at the level of messages. Each rule is one
atomic step of the cache, the device or the host. The model contains:

* the line states INVALID, CLEAN, DIRTY and PENDING, with the merged store
  bytes of a pending line (whether a store touched the modelled byte, and
  whether any store merged at all);
* the tracker, whose entries hold a miss until its fill is written, a
  write-back until WRITE_ACK, and a snoop until its response is sent;
* the write-back buffers, released when WRITE_LINE is sent;
* the request channel (READ_LINE, WRITE_LINE, SNOOP_WRITE), the response
  channel (FILL, WRITE_ACK), the snoop channel and the snoop response channel;
* a host memory and host writes, each of which snoops the cache and then
  either overwrites the modelled byte or writes only other bytes;
* an in-order device that issues loads, partial stores and full-line stores;
* one shootdown at a time, with its hold on device requests in range, its
  walk and its acknowledge.

A message that a state does not expect (a FILL for an entry that is not a sent
miss, a WRITE_ACK for one that is not a sent write-back, a second response for
one tag, a snoop response for a snoop that is not outstanding) is an assertion
failure.

.. list-table:: Host protocol model sizes
   :header-rows: 1

   * - item
     - size
   * - line addresses
     - 2, in one set, symmetric
   * - ways
     - 1, so the two addresses evict each other
   * - tracker entries
     - 2
   * - write-back buffers
     - 1
   * - host writes outstanding
     - 1
   * - channel depth toward the host
     - 4

Pipeline model
--------------

``model/pipeline.m`` steps the pipeline one clock edge per rule, with P1 to P4
as registers. Between edges, the device may offer a request, the host may
answer a READ_LINE, take a WRITE_LINE, return a WRITE_ACK or start a write with
its snoop, and one tag bit may stick. The model contains:

* the request queue of four entries with a registered ready, bypass into P1
  whenever no earlier accepted request waits to issue, and entries freed when
  their op reaches P3;
* the issue arbiter and the empty slot behind a partial store or a merging fill;
* tag words with pending bit, dirty bit and translation pointer, written at P3;
* the valid, dirty and LRU vectors, read at P2 and updated at the end of P2;
* P2 decisions for hits, merges into pending lines, misses with clean or dirty
  victims, fills, snoops and corrections;
* cancels by a P3 tag write (P1, and P2 in the same set), by a store miss with
  a dirty victim (P1), and of every younger device op when a device op is
  cancelled;
* the tracker with two entries and one write-back buffer;
* the translation table with two entries, live-line counters, the lookup at P1
  and the compare against the entry taken by the op ahead;
* single-bit tag errors from a stuck bit, the correction op and the one-entry
  corrected-word register;
* one shootdown of one page, with its range hold, the stale mark on queued
  requests of the page and their RETRANSLATE answer after the acknowledge,
  the quiesce, the walk with its write-backs, and the acknowledge that waits
  for every write-back taken from acceptance until the walk ends;
* the hand-over of a dirty line by a store through another translation, and
  the wait of such a store on a pending line.

Each line also carries a ghost record of the pages whose stores it holds and
the host has not yet received. A write-back takes the record with it, and the
host's copy of a WRITE_LINE clears it.

Each run offers at most two device requests and one host write. With three
requests the safety search alone takes about three minutes, and the liveness
search does not finish in five minutes (see Results).

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - size
   * - line addresses
     - 2, in one set of 2 ways, symmetric
   * - pages and translation entries
     - 2 and 2
   * - tracker entries
     - 2
   * - write-back buffers
     - 1
   * - request queue
     - 4 entries
   * - device requests per run
     - 2
   * - host writes per run
     - 1
   * - stuck tag bits
     - at most 1
   * - shootdowns per run
     - 1, of one page

Checked properties
------------------

.. list-table::
   :header-rows: 1

   * - property
     - host protocol model
     - pipeline model
   * - ownership
     - at most one of a dirty line, a pending line with the modelled byte
       stored, a buffered write-back and a WRITE_LINE on the request channel
       holds a line's data
     - a live translation entry is never taken, one entry per page, a line's
       pointer names the entry of the page that placed it
   * - data
     - every load hit and every load answered by a fill returns the latest
       store or host write, cached copies and write-backs hold it, and host
       memory holds it once the channel drains when the cache owns nothing
     - every load hit and every load answered by a fill returns the latest
       store or host write, clean lines match host memory
   * - order
     - a READ_LINE never reaches the host while the line has a write-back in
       the tracker, and the shootdown acknowledge finds no line of its range
       cached and no write-back of it outstanding
     - the fill's data check covers a READ_LINE that overtakes a write-back or
       a SNOOP_WRITE
   * - deadlock
     - from every state, a state with no request, snoop, tracker entry or
       shootdown outstanding is reachable (Rumur liveness), and no state is
       stuck
     - from every state, a state with an empty queue, pipeline and tracker and
       no shootdown in progress is reachable
   * - resources
     -
     - the data group sees at most one access per cycle, the tag banks one
       user per cycle, and every op is cancelled by at most one tag error
   * - shootdown
     -
     - at the acknowledge, no valid line and no buffered write-back holds a
       byte stored through the shot-down page, and the walk finds no pending
       line of its range

In a one-set model every P3 tag write cancels P1 and P2, so the tag bank check
holds by construction there. The data group check does not, and it is what
tests the empty slot and the P1 cancel of a store miss with a dirty victim.

The host assumptions of the plan are built into the host model: the host takes
request-channel messages whatever the state of snoop responses, and fills and
WRITE_ACK are never held behind a snoop response (responses are delivered in
any order and independently of snoops).

Results
-------

The run is ``make model`` at the commit that adds this document, with Rumur
v2025.02.02, two threads (``--threads 2``), stuck-state deadlock detection and
the verifiers compiled with ``cc -O2 -mcx16``. Times are wall-clock.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - host protocol
     - 3,250,624
     - 13,412,981
     - 143 s
     - no error
   * - pipeline
     - 3,690,781
     - 8,056,921
     - 150 s
     - no error
   * - pipeline, pointer move
     - 238,403
     - 482,450
     - 1 s
     - shootdown property fails, as it must

The pipeline figures are from the run that added the shootdown and the
hand-over to the model, with ``make pipeline pipeline_pointer_move``. The host
protocol model was not changed and not run again. The variant
``pipeline_pointer_move`` is the same model with ``HAND_OVER`` set to 0, so a
store through another translation moves the pointer of any line it hits, as
before the hand-over. ``make model`` passes only when that variant fails on
the shootdown property.

A pipeline run with three device requests per run explored 18.5 million states
in 188 s without a safety error, and its liveness pass was stopped at the five
minute limit. That size is therefore not part of ``make model``, and deadlock
freedom is shown only for two requests.

Counterexamples and fixes
-------------------------

Every counterexample below is a directed case in ``tests/cases/`` and runs in
bench run test=model_cases. Each fix is in the model, and the models pass with
it.

.. list-table::
   :header-rows: 1

   * - case
     - model
     - failing sequence
     - fix
   * - ``model_shootdown_eviction``
     - host protocol
     - A load outside the shootdown's range evicts a dirty line inside it after
       acceptance. The walk does not find the line and the acknowledge goes out
       before the eviction's WRITE_ACK.
     - Every write-back allocated from acceptance until the walk ends is added
       to the set of write-backs the acknowledge waits for.
   * - ``model_snoop_response_order``
     - host protocol
     - A snoop to an invalid line is answered MISS, and a later load miss to the
       line sends READ_LINE. The host serves READ_LINE before it takes the MISS
       and the line is installed with the data from before the host's write.
     - Host link assumption: snoop responses and request-channel messages reach
       the host in the order the cache sends them. The cache side is the
       pipeline fix below, which holds the READ_LINE until the snoop response
       has been sent.
   * - ``model_fill_correction_order``
     - pipeline
     - A fill is cancelled by a single-bit error on another way of its set. The
       arbiter issues the fill again ahead of the correction, so it meets the
       same error every time and the correction never runs.
     - The arbiter order is correction, fill, snoop, drain walk, device queue.
   * - ``model_corrected_word_stale``
     - pipeline
     - After a correction, a tag write to the same way (here a pointer change
       by a store hit through another page) leaves the corrected-word register
       matching with the old word. P2 then decides from the old tag and the
       live-line counter of the old entry underflows.
     - Every tag write to the register's set and way also loads the register
       with the new word.
   * - ``model_read_after_snoop_write``
     - pipeline
     - A snoop hits a dirty line, and a load to the same line one slot behind
       misses at its P2. Its READ_LINE can be sent before the snoop's
       SNOOP_WRITE, and the host answers with the old data.
     - A device miss waits in the queue while a snoop to its line is in the
       tracker, in the same way as it waits for a write-back's WRITE_ACK.

The shootdown property gives one more counterexample,
``model_handover_pending``, which runs in bench run test=review_cases. A
partial store through page A misses and leaves
its line pending with A's pointer. A partial store through page B hits the
pending line and merges, and the old rule moves the pointer to B. A shootdown
of A then finds no outstanding miss and no line of A, and is acknowledged
while the line still holds A's bytes. With the hand-over the store through B
waits for the fill, writes the dirty line back, and misses after the
WRITE_ACK.

With the plan as written, the first counterexample came from the host model
after 24,732 states, the second from a variant with an independent snoop
response channel after 81,867 states, and the three pipeline ones after
320,390, 1,252,828 and 2,320,671 states of the three-request model. The last
two also appear in the two-request model.

Decisions where the plan is silent
----------------------------------

These choices are built into the models and need to go into the
specification and the RTL.

* The request channel is delivered to the host in the order sent. Responses
  and snoops may arrive in any order.
* A host write takes its place in a line's order when the cache answers the
  snoop (MISS, CLEAN or SNOOP_WRITE), not when the host receives the answer. A
  store accepted after the answer is ordered after the host write.
* A snoop that turns a buffered write-back into its SNOOP_WRITE frees the
  write-back's tracker entry, and a shootdown waiting for that write-back
  stops waiting for it, because no WRITE_ACK will follow.
* A translation entry is taken only by an op that writes a pointer, that is a
  miss that allocates or a store hit through another translation. A load hit
  through another translation leaves the pointer and takes no entry. A
  cancelled op takes nothing.
* The victim is an invalid way, else the LRU way, else the other way if the
  LRU way is pending. A miss with both ways pending waits.
* A partial store miss into a clean or invalid victim writes its bytes at P3
  in one cycle. The slot behind it stays empty all the same, because the arbiter
  knows only that the store is partial.
* The fill issue check looks at device ops in P1 to P3 before the issuing
  edge.

What the models leave out
-------------------------

The host model leaves out fill errors, tag errors, the translation table (a
shootdown names lines directly), reallocation drains, flushes, resets and the
register port. It has one way, so victim choice among ways is not exercised.

The pipeline model leaves out the reallocation and flush walks, double-bit
tag errors, fill errors, more than one stuck bit in a set, partial host writes, and stores
that do not touch the modelled byte. With two pages and two translation
entries the table is never full. With two requests per run the queue never
fills, so back-pressure on ``dev_req_ready`` is not exercised. It has one set
and one data group, so the same-set condition of the P2 cancel is always true.
Two addresses in two ways never force an eviction, so a miss always finds an
invalid way and the dirty-victim path (its write-back and the P1 cancel) is
never reached.

The shootdown in the pipeline model takes effect at the next edge, so an op
already in P2 is held as well, which the interface allows. The walk is one op
that decides at P2 like the others, so the one-cycle-late decision and its
give-way rule are not modelled. Stores always touch the modelled byte, so the
ghost record is kept per line, and a full-line store replaces it.
