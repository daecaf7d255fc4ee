Way disable ECO
===============

Release 1.2 adds the WAY_DISABLE register (Guadiana-IOC specification,
Disabled ways) to the signed-off 1.1 block. The RTL, the reference model and
the bench change as patches in ``eco/way_disable/``, which ``make way-src``
applies to a copy in ``build/way_disable/src`` after checking the base files
against ``eco/way_disable/base.sha256``. The layout changes by a netlist
patch on the routed 1.1 database. ``make way-eco`` rebuilds the 1.0 database
and checks it against the 1.0 manifest, runs the port isolation ECO and checks
its DEF, GDS and netlists against the 1.1 manifest
(``runs/handoff_manifest_1.1.tsv``), and then runs ``eco/way_disable.tcl`` on
``8_ports.odb`` into ``build/way_disable/pnr``. In a scratch clone, ``make
way-src`` stopped on a line appended to ``rtl/pipe_ctrl.sv`` (the sum check),
and, with the sum updated to a changed line inside a patched hunk, on the
hunk that no longer applied without fuzz. The figures below are from
the working tree of commits
``4d9dfc7`` to ``8837eed`` on the 1.0 and 1.1 databases of the release run of
1.1 (``make way-eco THREADS=3 PNR_THREADS=6``, then ``signoff run
signoff/guadiana_ioc_way_disable.toml --record``), whose ECO DEF has SHA-256
``203b3a32...9d179277``. A second ``make way-eco`` after an edit of the make
include wrote the same DEF.

Patch
-----

The patched RTL resynthesizes flat, and the new netlist shares only register
names with the routed one, so it can't be laid out as a difference (design
review W1). We patch the routed netlist instead, in
``eco/way_disable/netlist_patch.tcl``. It finds everything from register
names and the tag SRAMs' pins by tracing the database, in two parts.

In the register block it adds the four WAY_DISABLE flops with their write
decode, the read-back of 0x34 on ``access_read_data[11:8]`` and the two ID
bits. The read data flops take the decoded value on their D pin, so the new
terms are an AO21 in front of bits 8 to 11, an OR on bit 1 and an AND on
bit 0 (ID 0x494F4302).

In the victim choice it puts a mask in front of every pin that reads a valid
flag, a pending flag or a pseudo-LRU bit for the victim. A disabled way then
reads as valid and pending there, and the tree bits are steered, which is
exactly the patched RTL (``pipe_ctrl`` sees ``way_valid | way_disable`` and
``way_pending | way_disable`` in its victim block, ``tag_path`` steers the
bits). The pins are classified on the netlist before any edit. A valid or
pending pin belongs to the victim choice when the gate it enters is computed
only from the valid, dirty, correction and pseudo-LRU flops and the tag
SRAMs' bits 39 and 40, and reads more than its own way's valid and correction
flags. The tag match reads the tags, and the tag error term reads only its
way's valid and correction flags, so both keep the real state. The pending
flag of each way is the one gate that the SRAM's bit 39 and the correction
register feed. Every pin of the pseudo-LRU flops but scan-in takes the
steered bit. An inverter whose every load moved to a mask has no load left
and is removed.

.. list-table::
   :header-rows: 1

   * - unit
     - cells added
     - what
   * - register block
     - 36
     - 4 flops (``SDFHx2_ASAP7_75t_R``), their hold multiplexers and reset
       (8), the decode of 0x34 and 0x00 (5), strobe and write-flag
       inverters (2), write enable and the all-ones rule (3), core reset
       inverter (1), outputs of the flops (4), read-back (5), ID bits (4)
   * - victim choice
     - 24
     - invalid-term masks (7), open-term masks (7), pseudo-LRU inverters,
       steering and its inverters (10)
   * - removed
     - 7
     - inverters left without loads (``rebuffer10711``, ``_053468_``,
       ``_052072_``, ``_053459_``, ``_052124_``, ``_053461_``, ``_053460_``)

Pins moved: 16 invalid terms, 12 open terms, 10 pseudo-LRU pins, 4 read
data D pins, 2 ID bit D pins and one scan-in. ``runs/way_disable_patch.tsv`` lists every added cell, moved pin, removed
cell and changed net with its reason. ``make way-record`` writes it from the
script's own report, the list of changed nets and the two netlists, and fails
when a changed net has no reason (seen on a list with one name added). 100 nets
changed their connections and the 7 nets of the removed inverters went, so
107 nets are routed again or taken out. These are the counts that the
sign-off goals hold.

The flops go on an ungated core-clock leaf of the register block (design
review W3). Among the ungated leaves whose flops are mostly the register
block's, the script takes the one nearest the victim pins, and splices the
four flops into the scan chain after a flop of that leaf whose successor is on
the same leaf: ``clknet_leaf_167_core_clk``, between
``u_csr_block.event_count[164]`` and ``u_pipe_ctrl.p3_codeword[10]``. Chain 1
grows from 794 to 798 flops.

Placement and routing
---------------------

The script places each new cell on fill next to the centroid of the pins it
connects to (nets of more than 16 pins left out), and the flops inside the box
of their leaf's flops. Only fill comes out, and no cell of 1.1 moves. Hold and
setup of every path through a changed net are judged at SS and FF in both
sign-off modes before routing. Only the changed nets are routed, with every
other net held as special wiring, as in the port isolation ECO. The router's
own netlist update was not tried. We took the script's way because it had
routed the 1,370 nets of the port isolation ECO without moving another net's
wire, while the router, left to itself, had moved 112 of them.

The 60 cells took out 181 fill cells, and 239 new ones fill the gaps,
renamed ``way_disable_fill_N`` so that every name of 1.1 keeps meaning the
same cell. The gates stand on average 1.3 µm from their centroid (worst
2.1 µm). The flops stand 10.5 to 14.9 µm from the centre of their leaf's
flops and 5.2 to 16.3 µm from their data pins. No hold buffer was needed.
The router routed the 100 changed nets with 73,915 nets held, and its check
of the whole layout afterwards found nothing. The DEF's SPECIALNETS, PINS and
BLOCKAGES sections and the M8, M9, V7 and V8 shapes are those of 1.1. The ECO
took 1 min 53 s at 6 threads.

Worst slack of the paths through the changed nets, in the script's own
timing (placement: the 1.1 extraction with estimates on the changed nets;
routed: the router's extraction):

==========  =====  ==============  =============
mode        check  placed (ps)     routed (ps)
==========  =====  ==============  =============
func SS     setup  +69.7           +66.3
func FF     hold   +29.2           +32.4
shift SS    setup  +191.4          +129.4
shift FF    hold   +29.2           +32.4
==========  =====  ==============  =============

The leaf's other flops keep +17.9 ps of hold at FF and +65.5 ps of setup at
SS after routing.

Equivalence
-----------

Four runs of the equivalence checker, each with ``scan_en`` held at 0 and
``scan_out`` taken off both sides (``tools/logs/way_disable_eq.txt``):

.. list-table::
   :header-rows: 1

   * - golden
     - candidate
     - result
   * - patched RTL
     - reference netlist (``make eq`` on ``build/way_disable/synth``)
     - equivalent
   * - reference netlist
     - ECO netlist (``make way-eq-netlist``)
     - equivalent, 47 s
   * - patched RTL
     - ECO netlist (``make way-eq``)
     - equivalent, 45 s
   * - reference netlist
     - the netlist of the first placement trial with pin ``_053463_/C``
       moved back from its open-term mask to the unmasked net
     - no answer (exit 2), so the rule fails

Sign-off's own equivalence (the final netlist against ``files.synth``) and
RTL checks passed as well (Sign-off below). The power-up state is free in
these runs, so the masks were proved for every value of WAY_DISABLE,
all-ones included, which the register never holds.

Timing
------

``make way-paths`` reports, on sign-off's database and extraction of each
level, the worst path through every gate that took a mask pin and into every
flop whose pin moved (the 1.1 sign-off of the release run of ``e3bfecb``,
and the 1.2 sign-off of the figures run above; OpenROAD, one corner a
session). Setup at SS and hold at FF in functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - point
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - victim gates ``_053463_``, ``_053464_``, ``_053465_`` (pending of
       ways 0 and 1, the four valid flags)
     - +109.8
     - +74.5
     - +88.5
     - +95.6
   * - victim gates ``_053467_``, ``_053471_``, ``_053473_``
     - +110.4
     - +77.8
     - +105.2
     - +112.6
   * - ``_053962_``, ``_053462_``, ``_053470_``
     - +121.4
     - +84.9
     - +109.6
     - +120.6
   * - ``_062464_`` (the valid flags and the tree)
     - +145.0
     - +112.7
     - +105.2
     - +105.8
   * - ``_053476_`` (all four valid)
     - +211.8
     - +214.2
     - +109.8
     - +117.1
   * - read data D, bits 0, 1, 8 to 11
     - +357.3
     - +153.7
     - +46.5
     - +63.4
   * - paths from the WAY_DISABLE flops
     - none
     - +122.4
     - none
     - +43.7
   * - WAY_DISABLE D
     - none
     - +483.0
     - none
     - +85.2
   * - WAY_DISABLE scan-in, and the splice successor's scan-in
     - +940.5
     - +913.2
     - +36.7
     - +41.7

Every victim path starts at a tag SRAM's bit 39 and ends at the tracker's
entry state. The masks cost it about 35 ps at SS, a little more than the one
gate level the plan gave, because the open-term masks add a wire from the
pending gate as well as a gate. Every path keeps at least 74.5 ps. The read
data paths now pass the 0x34 decode and lose up to 244 ps of their large
margin. Hold grew on every path, and the block's worst hold at FF stays
+8.1 ps elsewhere. In shift mode the scan-in hops of the new flops hold
41.7 ps or more at FF, as in functional mode.

Sign-off
--------

The level's sign-off on the figures run, with ``--record``:

.. code-block:: text

   signoff 1.6d: guadiana_ioc_way_disable (block, asap7)
   PASS  frozen       10 of 10 items passed
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        11 of 11 items passed
   ERROR mutants      0 of 1 items passed
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))
   SIGNOFF FAIL guadiana_ioc_way_disable (not signed off): 28 passed; failed: mutants

Every check but mutants passed. The mutant run had lost a file of the patched
copy, which a ``make way-src`` beside it was writing again at that moment.
``--only bench,coverage,mutants --record`` then passed (16 of 16, 3 of 3,
2 of 2: 30 of 30 mutants in all modules and 19 of 20 in control, survivor
94), and ``--only faults`` passed 6 of 6. The figures: setup +28.9 ps at
SS against +24.2 ps for 1.1, hold +8.1 ps at FF, 51,020 cells in the
reference netlist, cell area 10,202 um2, power 79.2 mW. The release run from
a clean checkout then gave SIGNOFF PASS with all 31 checks in one run and the
record check 18 of 18 (run record Release 1.2).

The frozen table starts at the 1.1 ECO DEF and keeps pins, pin order,
outline, placement, clock tree and the V7, M8, V8 and M9 shapes. Its
exceptions are the seven removed inverters and the four flops that joined
``clknet_leaf_167_core_clk``, and the goals hold the patch's own counts: 60
cells added, 7 removed, 0 moved, 0 resized, at most 107 nets rerouted
(sign-off counted 60, 7, 0, 0 and 107).

What failed first
-----------------

The first placement put the flops on ``clknet_leaf_124_core_clk``, the leaf
with the most register-block flops, at x = 116 to 123 µm, while the victim
gates sit at x = 45 to 75 µm. Each flop's x1 output drove about 100 µm of wire
(25.6 fF, 402 ps slew), and paths from the flops through the masks missed
setup at SS by 156.9 ps on the router's extraction (2,457 endpoints). The
placement estimate had read -51.1 ps. The script now takes the leaf nearest
the victim pins, and the flops are ``SDFHx2`` with an ``INVx2`` after them.

The first netlist named each new gate and its output net alike. Sign-off's
netlist reader refused it (a cell can't take the name of a net), so the
cells now end in ``_i``.

The equivalence check of the ECO netlist against the patched RTL found no
relation between the registers when it took the 1.0 synthesis's stages as
hints, and gave no answer (exit 2). With the reference synthesis's stages it
proved them equal.
