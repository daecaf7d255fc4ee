Release 1.3.1 testbench: cases for the three repairs
====================================================

Release 1.3.1 mends three faults of the 1.3 RTL with
``eco/low_power/repairs.patch``. The pipeline's check that no valid line
points to a free translation entry fired on legal traffic, CORRECTED_COUNT
missed a logged tag error when a tag write replaced the correction first,
and a reallocation drain ran after its request had already taken a freed
entry. None of them lost data, and the locked bench passed on all three.

The cases are a fourth patch on the 1.3 copy, ``eco/low_power/tb.patch``.
``make lp-src`` applies it with no fuzz after the RTL patches, and it touches
only the copy's testbench and ``design.json``. It adds run ``repairs`` to the
bench and joins it to the last plusargs entry, which becomes
``+test=model_cases,review_cases,way_disable,repairs`` because sign-off takes
at most twelve runs. ``make lp-bench`` now runs ``repairs`` after the 14 runs
of the 1.2 bench. The bench's 1.2 source is now in ``base.sha256``, so a
changed base stops the build, as for the RTL. We wrote the cases from
Guadiana-IOC interface, Guadiana-IOC specification and the traffic on which
each fault showed, and read the RTL only to tune edges.

Run repairs
-----------

The run is four named cases, and ``+case=NAME`` runs one of them alone. Each
prints ``repair case NAME: passed`` or its error count, ends with every host
message that the model expects sent, and checks HIT_COUNT, MISS_COUNT and
WRITEBACK_COUNT against the model. The model predicts every request exactly.
The run first writes WAY_DISABLE to 0, because run way_disable leaves ways
disabled in the joined simulation.

.. list-table::
   :header-rows: 1

   * - case
     - drives
     - checks
   * - ``pointer_move``
     - after a flush, L loaded through page {4, 0xE00}, then on three
       consecutive edges a partial store (mask 0x00FF00FF00FF00FF) to another
       set through {4, 0xE01}, a full-line store to L through {4, 0xE02} and a
       load of L through {4, 0xE03}. Then a load and a partial store of L
       through the first page, whose entry is now free
     - no RTL assertion, the load of L answered OKAY with the stored line,
       the later store hands the dirty line over as the model predicts
   * - ``stale_words``
     - A in set 54 and B in set 55, both way 0, each the only line of its
       page. A snoop reads set 54 and invalidates A, then OP_ERROR requests
       (op 2 and op 3) name A's tag in set 55 through new pages
     - no RTL assertion, both answered OP_ERROR
   * - ``rebuild_count``
     - CONTROL = 0x00114304 arms a double-bit error in X's allocation word,
       the FILL of X transfers at edge 19 and Y of the same set is accepted
       at edge 12, 13 and so on up to 21, each time in a fresh set. Four
       kinds: X a load miss or a partial store miss with a load of Y, and X
       a load miss with a snoop of Y, with two bits and with one bit flipped
     - CORRECTED_COUNT one higher exactly when TAG_ERROR_LOG is valid, the
       log naming X's set and way with [11] = 0, UNCORRECTABLE_COUNT at 0,
       and both outcomes seen in each kind's window
   * - ``unneeded_drain``
     - every entry live with one dirty line, the depth found by filling the
       table until a drain. A load through a new page, a partial store hit
       through page {1, 0x3E} two edges later, a snoop of V (the only line of
       page {1, 0x3F}) at edges -2 to 2 and a held WRITE_ACK at edges -1 to 1
     - a walk only when the load waited for it (its READ_LINE after the
       walk), no write-back of a drained page without a walk, the store
       answered within 16 edges when no walk runs, and both outcomes seen

The snoop kinds of ``rebuild_count`` are there because a fill waits for
device ops to its set but not for a snoop. With a load of Y a single-bit
correction always writes before the fill, so only the snoop reaches the
dropped single-bit count.

In ``unneeded_drain``, pages {1, 0x3E} and {1, 0x3F} take the entries of
two reallocations that set each trial up, so the next victim in turn is
neither of them. The second of those reallocations leaves a WRITE_LINE whose
WRITE_ACK is held and then released at the chosen edge. A request that finds
no entry is held until a tracker entry is freed or a drain ends, so the load
issues again before the quiesce stops device issue only when that
WRITE_ACK's release falls in its decision cycle. The fault needs both the
snoop and the WRITE_ACK at the right edge, and it showed at two of the 15
trials.

Results
-------

The unrepaired copy is ``make lp-src`` with ``LP_DIR=build/lp_before`` and
``LP_PATCHES`` naming only the two gating patches. ``make lp-bench-16``
copies the 1.3 source, sets the default of ``XLAT_ENTRIES`` to 16 in
``rtl/guadiana_ioc.sv`` and runs ``repairs`` on it. Each case was run alone
with ``+case``, since the first assertion stops the simulation.

.. list-table::
   :header-rows: 1

   * - case
     - 1.3, 30 entries
     - 1.3.1, 30 entries
     - 1.3, 16 entries
     - 1.3.1, 16 entries
   * - ``pointer_move``
     - fails, assertion in ``pipe_ctrl``
     - passes
     - fails, assertion in ``pipe_ctrl``
     - passes
   * - ``stale_words``
     - fails, assertion in ``pipe_ctrl``
     - passes
     - fails, assertion in ``pipe_ctrl``
     - passes
   * - ``rebuild_count``
     - fails, 11 errors
     - passes
     - fails, 11 errors
     - passes
   * - ``unneeded_drain``
     - fails, 2 errors
     - passes
     - fails, 2 errors
     - passes

Without the repairs the assertion fires at the load's cancelled P2 in
``pointer_move`` (three edges after the load's acceptance) and at the first
OP_ERROR request's P2 in ``stale_words``::

  [617000] %Error: pipe_ctrl.sv:351: Assertion failed in guadiana_ioc_tb.dut.u_pipe_ctrl: 'assert' failed.

``rebuild_count`` reproduces the failing case in set 0x25 and finds the
same loss one and two edges later, with the store miss, and with the snoop
for both error kinds::

  ERROR cycle 3545: rebuild_count: load miss, load of Y, Y at edge 18: TAG_ERROR_LOG reads 80000025 and CORRECTED_COUNT 6, expected 7
  ERROR cycle 15655: rebuild_count: load miss with one bit, snoop of Y, Y at edge 17: TAG_ERROR_LOG reads 80000054 and CORRECTED_COUNT 21, expected 22

With the repairs the same edge counts::

  rebuild_count: load miss, load of Y in set 00000025, Y at edge 18, FILL at edge 19: TAG_ERROR_LOG 80000025, CORRECTED_COUNT 7

In ``unneeded_drain`` the fault shows with the WRITE_ACK at edge 0 and the
snoop at edge -1 or 0. The load takes R's entry and sends its READ_LINE at
edge 7, and a walk still drains a page of the first fill and holds the store
for 146 edges::

  unneeded_drain: snoop at edge -1, WRITE_ACK at edge 0: walk up to edge 140, READ_LINE of the load at edge 7, store answered at edge 148
  ERROR cycle 5039: unneeded_drain: snoop at edge -1, WRITE_ACK at edge 0: the load took an entry (READ_LINE at edge 7), yet a reallocation walk ran up to edge 140 and drained page 00000000010d

With the repairs::

  unneeded_drain: snoop at edge -1, WRITE_ACK at edge 0: no walk, READ_LINE of the load at edge 7, store answered at edge 12

Run times
---------

The simulator's wall times on the build machine are below. The bench builds
in 30 to 50 s with two jobs.

.. list-table::
   :header-rows: 1

   * - run
     - time
   * - ``make lp-bench``, all 15 runs with the repairs
     - 2.01 s, ``repairs`` 0.32 s
   * - joined run ``model_cases,review_cases,way_disable,repairs``
     - 1.10 s, 112 us of simulated time
   * - ``make lp-bench-16``
     - 0.24 s
   * - cases alone, without and with the repairs
     - ``pointer_move`` 0.01 and 0.02 s, ``stale_words`` 0.01 and 0.02 s,
       ``rebuild_count`` 0.16 and 0.17 s, ``unneeded_drain`` 0.16 and 0.15 s

Run ``repairs`` takes about 31,700 core cycles, within the bench's limit of
60,000 a run. Sign-off's design and bench checks on the repaired copy
(``--only design,bench``) passed, 14 and 16 items, with 1.39 s of RTL
simulation in all.

What was not checked
--------------------

With 16 entries only ``repairs`` is asked to pass. Of the other 14 runs,
shootdown, realloc, resets and review_cases fail there and the other ten
pass. The four that fail use more than 16 pages without expecting a drain,
so the model meets WRITE_LINEs it did not predict, and run realloc checks
for 30 entries by name. No RTL assertion fired in any of them.

Another path to the first fault, a page shot down twice with its line
loaded through another page in between, has no case. ``stale_words``
relies on a new page taking the lowest free entry, which the documents do
not state. Without that order it would still pass on the repaired RTL but
might not reach the fault. ``unneeded_drain`` sees the fault in a window one
edge wide for the WRITE_ACK, so a change of a cycle in the hold or release
logic can move it out of the sweep. The 1.3.1 RTL may then still be right,
but the case would no longer show the old fault.
