Drywall-DEFRAG interface
========================

Drywall-DEFRAG takes the four lanes of one OPUC4 demapper, stores every
tributary-slot block in a skew buffer row given by its multiframe phase, and
reads all lanes back at one common read pointer. The fabric side sees each
client on its logical slots. While the far end bridges a client into new
slots, the block aligns the new copy onto the old one, compares the two and,
at the multiframe named in the resize overhead, takes the client from the new
slots. This note gives what is seen at the ports and registers, with every
number that a testbench needs. Section references are to this note unless
another document is named.

All datapath ports are on ``core_clk``. The register port is on ``hclk``.
Bit 0 is the least significant bit. A lane field ``x[l]`` means the lane-l
slice of a packed port (for example ``dm_mfp[12l+11:12l]``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 
     - Core clock, 941 ps (1.0625 GHz).
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released on
       ``core_clk``. Must be held low for at least four ``core_clk`` cycles.
   * - ``hclk``
     - in
     - 
     - Register port clock, 2.0 ns, asynchronous to ``core_clk``.
   * - ``hresetn``
     - in
     - async
     - Register port reset, active low, held at least four ``hclk`` cycles.
   * - ``tclk``
     - in
     - 
     - Scan shift clock, 4.0 ns. Used only when ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - static
     - 0 in functional operation. 1 selects ``tclk`` for both domains and
       bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. 0 in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``tclk``
     - Sixteen scan chains. In functional operation ``scan_out`` carries
       the last flop of each chain and has no meaning (0 in the RTL, which
       has no chains).
   * - ``dm_valid[3:0]``
     - in
     - core
     - Lane l carries a block in this cycle.
   * - ``dm_slot[27:0]``
     - in
     - core
     - 7 bits a lane. Physical slot number of the block, 20 l + position.
   * - ``dm_mfp[47:0]``
     - in
     - core
     - 12 bits a lane. Multiframe phase of the block, 0 to 2,559.
   * - ``dm_data[511:0]``
     - in
     - core
     - 128 bits a lane. The block.
   * - ``fab_valid[3:0]``
     - out
     - core
     - Output lane o carries a block in this cycle.
   * - ``fab_slot[27:0]``
     - out
     - core
     - 7 bits a lane. Logical slot of the block, 20 o + position.
   * - ``fab_mfp[47:0]``
     - out
     - core
     - 12 bits a lane. Phase tag of the block (the read pointer).
   * - ``fab_data[511:0]``
     - out
     - core
     - 128 bits a lane. The block.
   * - ``hsel`` ... ``hready``, ``hwdata[31:0]``
     - in
     - ``hclk``
     - AHB-Lite slave inputs (``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hmastlock``).
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs.
   * - ``irq``
     - out
     - ``hclk``
     - High while any enabled event bit is set.

Slots, lanes and phases
-----------------------

Lane l (0 to 3) carries OPUC slice l and its 20 tributary slots. Physical slot
``s = 20 l + p``, where p (0 to 19) is the position. Each lane delivers its
slots in position order, one block a block period. The phase of a block is
the lane's count of block periods, wrapping from 2,559 to 0, so that
``p = phase mod 20`` on every lane and row ``phase mod 128`` also runs on
across the wrap. The demapper must keep ``dm_slot = 20 l + (dm_mfp mod 20)``
and advance each lane's phase by one from block to block. The block does not
check this.

Lanes may be skewed against each other. The skew ``s_l`` of lane l is its
phase minus the reference lane's phase in the same cycle (the reference lane
is ``CTRL.REF_LANE``), taken modulo 2,560 into -1,280 to 1,279 before it
saturates to -128 to 127. It is measured in every cycle in which both lanes
are valid, and is read in ``LANE_SKEW``. It reads 0 after a core reset until
it is measured. The block supports lane skews of -128 to 127 rows. Beyond
that, ``LANE_SKEW`` and the window check use the saturated value, and the
window check no longer protects the other clients.

A row is one block period. The alignment delay D, the window and all margins
are counted in rows.

Logical slot ``n = 20 o + p`` is what the fabric sees on output lane o at
position p. The source-lane table tells, for each logical slot, which input
lane currently carries it at the same position. A move keeps each slot's
position and changes only its lane.

Resize overhead
---------------

A block whose bits [127:112] equal ``16'hF628`` is an overhead block and
carries the resize overhead (RCOH) of its slot. The client sends one such
block on each of its slots in every multiframe, at least 128 rows apart on one
slot. Its fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [127:112]
     - marker
     - ``16'hF628``
   * - [111:104]
     - MFN
     - Multiframe number, counting modulo 256.
   * - [103:96]
     - SMF
     - Switch multiframe: the first multiframe to be taken from the new
       slots.
   * - [95]
     - BRG
     - 1 while the far end bridges the client into new slots.
   * - [94:0]
     - 
     - Client data. Compared with the rest of the block.

Both copies of a bridged client carry the same blocks, overhead included.
Payload blocks must not carry the marker. The switch is read from the old
copy, so the far end keeps the old copy on every old slot up to and including
that slot's overhead block of the switch multiframe.

Datapath
--------

Write
~~~~~

Every valid input block is written into its lane's skew buffer (128 rows of
128 bits) at row

``row = (phase - WRITE_OFFSET[s]) mod 128``

where ``WRITE_OFFSET[s]`` is the signed 8-bit offset of physical slot s.
Offsets are multiples of 20, and all the slots of a client have the same
offset. The egress sends row ``P mod 128`` as position ``P mod 20``, so any
other offset sends the client's blocks in another slot's place. The write is
made whatever the maps and the table say. No block is accepted while
the core is in reset.

Read pointer
~~~~~~~~~~~~

The read pointer P counts phase modulo 2,560. W is the phase of the newest
block accepted on the reference lane.

- After a core reset the pointer is not loaded. It is loaded with
  ``(W - D) mod 2560`` from the first reference-lane block accepted.
- Once loaded, in each cycle in which ``(W - P) mod 2560 > D``, the pointer
  advances by one. That advance is a read: row ``P mod 128`` of every lane is
  read, and output lane o carries the block of logical slot
  ``20 o + (P mod 20)`` with tag ``fab_mfp = P``.
- When the reference lane delivers phase 0 and ``(W - P) mod 2560`` then
  differs from D by more than 2, the pointer jumps to ``(W - D) mod 2560``
  and raises event POINTER_JUMP.
- After each load and each jump, ``fab_valid`` stays low for the next 128
  advances. This covers rows that were not written since the reset or hold
  blocks from before a phase slip.

There is at most one advance a cycle, so at full load (a block on every lane
in every cycle) four blocks a cycle leave the block, 544 Gb/s at 941 ps.

Row x of the reference lane is read in the first advance after the reference
lane has accepted phase ``x + D + 1``. At full load a block therefore leaves
the fabric ports ``D + 7`` cycles after it entered at the ``dm_*`` ports, on the
reference lane. The testbench holds the design to the bound of the
specification, ``D + 10`` cycles.

Egress
~~~~~~

For an advance from P at position ``p = P mod 20``, output lane o sends
logical slot ``n = 20 o + p``:

- ``fab_valid[o]`` is 1 when the pointer is past its 128-advance guard and
  ``TABLE[n].ACTIVE_ASSIGNED`` is 1.
- ``fab_data[o]`` is row ``P mod 128`` of lane ``TABLE[n].ACTIVE_LANE``.
- ``fab_slot[o] = n`` and ``fab_mfp[o] = P``.

Table writes and switches take effect for reads made after them. When
``fab_valid[o]`` is 0, ``fab_data``, ``fab_slot`` and ``fab_mfp`` of that lane
hold no meaning.

Alignment window
~~~~~~~~~~~~~~~~

A slot's block of label ``x = phase - WRITE_OFFSET`` is written when its lane
delivers it and read when the pointer reaches x. For a lane with skew ``s``
the write comes at reference phase ``x + offset - s`` and the read at
``x + D``, while the previous block in that row (label ``x - 128``) is read at
``x - 128 + D``. The write must fall strictly between that read and its own
read. With a margin of 4 rows at each end for the pipeline, an offset is
legal on a lane of skew s when

``D - 124 <= offset - s <= D - 4``

The same rule gives D its range. Every lane must satisfy it with its current
offsets, so for offsets of 0 the host must choose
``4 - min(s) <= D <= 124 - max(s)``. At alignment a move is refused unless its
new offset satisfies the rule on every lane that carries one of its new slots
(Context states).

The window check takes D from ``CTRL.DELAY``, but the pointer follows a
lowered D only as the read side catches up. It still advances at most once a
cycle while ``(W - P) mod 2560 > D``, so the lag falls by one row in each
cycle in which the reference lane delivers no block, and at full load not at
all until the next reference phase 0, where the pointer jumps if it is still
more than 2 rows from D. Until then an offset that is legal for the new D can
be written over the previous label of its row before that label is read. The
host therefore changes DELAY only while no move is ARMED or BRIDGED. After a
change it arms no move until the pointer has settled at the new D, which it
has once the pointer has been loaded after the change or the reference lane
has since delivered phase 0 (at most 2,560 rows later).

When a client is first assigned, the host may give its slots any legal offset
that is a multiple of 20, the same on all of them, so that early and late
clients are both placed against the one reference. A client that moves keeps
its timing, because its new offset is its old offset plus the measured delta.

Moves
-----

Classification
~~~~~~~~~~~~~~

Each lane looks its blocks up in two maps, the active map and the standby
map. Both have one 14-bit entry for every physical slot:
``{CLIENT[6:0], ORDINAL[6:0]}``. Client 0 means a free slot. A block on slot
s, with active entry A and standby entry S, is classified for each move
context m that is not idle:

- old copy of move m, if ``A.CLIENT`` equals the move's client
- new copy of move m, if ``A.CLIENT`` is 0 and ``S.CLIENT`` equals the
  move's client

The ordinal is A's or S's ORDINAL. Only overhead blocks of ordinal 0 are
used by the move, so delta is measured on the pair of slots that carry the
client's ordinal 0. The host must give a moved slot the same position and the
same ordinal in the standby map as its old slot has in the active map. The
block does not check the pairing. A wrongly paired move measures a delta that
need not be a multiple of 20, and if that offset passes the window check, the
alignment loads it into the move's new slots, which then write into the rows
of other slots on their lanes. The move never verifies, because its copies
differ, but the harm to the other clients is done at the alignment, so the
pairing rule protects them too.

The host writes whole map words (two slots) at a time. A lane reads one word
for an even slot and its odd neighbour. A host write is made in each lane in a
cycle in which that lane makes no lookup. A block is classified by the word as
it was when its even slot was looked up, so an odd slot never sees half of a
host write. Lanes may take the new word in different cycles, a few cycles
apart. The AHB write completes after all four lanes hold it.

Context states
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - State
     - Entered when
   * - 0
     - IDLE
     - After reset, or on the RELEASE command from any state.
   * - 1
     - ARMED
     - ARM command in IDLE with a nonzero client. Other ARM commands are
       ignored.
   * - 2
     - BRIDGED
     - In ARMED, an overhead block of ordinal 0 with BRG = 1 is seen on the
       new copy. Its SMF is kept as the move's switch multiframe. Event
       BRIDGE.
   * - 3
     - ALIGNED
     - In BRIDGED, the newest ordinal-0 overhead sightings of the old and new
       copies carry the same MFN, and the new offset is legal (below). The
       new offset is loaded into the write offsets of all the move's new
       slots. Event ALIGNED.
   * - 4
     - VERIFIED
     - In ALIGNED, MATCHED has reached ``VERIFY.COUNT`` with no mismatch
       since (below). Event VERIFIED.
   * - 5
     - SWITCHED
     - In VERIFIED, the egress reads an overhead block whose MFN equals the
       switch multiframe on one of the move's logical slots. All the move's
       logical slots take their standby half as active and their active half
       as standby, for the reads from the first cycle in SWITCHED on. An owned
       entry whose standby half is not assigned becomes unassigned. Event
       SWITCHED.
   * - 6
     - FAILED
     - Refused at alignment (result 1, event REFUSED), switch multiframe
       read before the move verified or in the same advance as a difference
       (result 2, event MISSED), or switch multiframe already passed at
       alignment (result 3, event MISSED). A move that is refused and finds
       the switch multiframe passed at the same alignment gets result 1.

The result is 0 after reset and after ARM. Entering FAILED sets it, and it
stays through RELEASE until the next ARM, so the host can read why a move
failed after releasing it.

Sightings are kept in ARMED and BRIDGED. A sighting is the MFN and phase of
an overhead block of ordinal 0 on one copy, and the newest one of each copy is
kept. Delta is ``(phase_new - phase_old)``, taken modulo 2,560 into the range
-1,280 to 1,279. The new offset is ``WRITE_OFFSET[old slot] + delta``, where
the old slot is the one whose sighting was used. The switch multiframe has
passed when ``(SMF - MFN) mod 256`` is 0 or at least 128, with the MFN of the
aligning sighting.

The move is refused unless the new offset lies in -128 to 127 and
``D - 124 <= new offset - s <= D - 4`` for the skew s of every lane that
carries one of the move's new slots, that is every ``STANDBY_LANE`` of a table
entry with ``OWNED = 1``, ``OWNER = m`` and ``STANDBY_ASSIGNED = 1``. A move
with no such entry is checked on the offset range alone.

The alignment is decided in the seventh core cycle after the one in which the
later of the two aligning overhead blocks is at the ``dm_*`` ports, and the
move is in its new state from the eighth. The lowest-numbered ready context
is taken first, and each context that goes ahead delays the decision by up to
three cycles. In the cycle after the decision, an accepted move's new offset
is written to every physical slot ``20 L + p`` for which a logical slot
``n = 20 o + p`` has ``OWNED = 1``, ``OWNER = m``, ``STANDBY_ASSIGNED = 1``
and ``STANDBY_LANE = L``.

For every entry with ``OWNED = 1``, ``OWNER = m`` and
``STANDBY_ASSIGNED = 1``, the host must make physical slot
``20 STANDBY_LANE + p`` one of the move's new slots, free in the active map
and the moved client's in the standby map. The block does not check this,
and a wrong entry loads the new offset into the slot it names, whoever uses
that slot. A switch leaves the old slots in the standby halves, so the host
writes the standby halves again before an entry is owned again.

Compare
~~~~~~~

The advances are counted from the first cycle in ALIGNED. From the 128th of
them on, every read of a logical slot with ``OWNED = 1`` and ``OWNER = m``
whose standby half is assigned compares the 128-bit block of the active lane
with that of the standby lane, in the same row. ``fab_valid`` is not required.
The compares of one advance are counted together. Each differing block adds
one to MISMATCHES, and each equal overhead block adds one to MATCHED unless a
block of the same advance differs, which clears MATCHED. Both counters
saturate at 65,535. In VERIFIED, a mismatch returns the move to ALIGNED. That
mismatch clears MATCHED only, and MISMATCHES counts on.

Both counters clear on ARM and hold at 0 while the move is ARMED or BRIDGED.
A compare that reaches the counters in a core cycle in which the context's
state is ARMED or BRIDGED adds nothing to either. ARM closes the guard, so
compares of reads made after the ARM wait for the 128 advances after the next
alignment. Reads made before the ARM while the guard of the move's previous
life was still open are compared, but their compares reach the counters up to
three cycles after the ARM, before any alignment, and add nothing. Both
counters therefore read 0 from the cycle after the ARM is carried out up to
and including the first cycle in ALIGNED, and a context armed again counts
only compares of its own copies.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - State
     - MATCHED
     - MISMATCHES
   * - IDLE
     - 0 after reset. After RELEASE it keeps its value and goes on counting
       as below.
     - As MATCHED.
   * - ARMED, BRIDGED
     - 0.
     - As MATCHED.
   * - ALIGNED
     - 0 in the first cycle. From then on it counts the compares from the
       128th advance and clears on a mismatch.
     - 0 in the first cycle. From then on it counts the compares from the
       128th advance.
   * - VERIFIED, SWITCHED
     - Counts every compare.
     - Counts every compare.
   * - FAILED
     - Counts on only if the guard had opened before the move failed.
     - As MATCHED.

RELEASE does not close the guard, and the guard keeps its count in FAILED and
IDLE, so a guard that had not opened stays closed until the next alignment.
Compares of slots that the table still gives to the move therefore go on
counting in FAILED and IDLE until the next ARM, as in release 1.1. That covers
slots still owned in FAILED and entries that the host writes with
``OWNED = 1`` and ``OWNER = m`` after RELEASE. VERIFY.COUNT, the guard, the
states, events and results are as in release 1.1.

A move in ALIGNED verifies in the first core cycle in which MATCHED is at
least ``VERIFY.COUNT`` and no mismatch has been counted in that cycle. Because
a mismatch clears MATCHED, "no mismatch since" needs no other record. Every
context compares with the current COUNT in every cycle:

- COUNT is written by the core in the cycle in which it carries out the
  write, and reaches the contexts through one register stage, so every
  context uses the new value from the second core cycle after that cycle.
  That is before the AHB write completes, so once the write has completed
  every move follows the new value. A read of VERIFY returns the new value
  from the cycle after the write.
- A move in ALIGNED whose MATCHED already reaches a lowered COUNT verifies
  in the second cycle after the write is carried out, without a further
  match.
- A move in ALIGNED waits for a raised COUNT. A move in VERIFIED stays there
  when COUNT is raised, and returns to ALIGNED only on a mismatch, after which
  it needs the new COUNT.
- A write in IDLE, ARMED, BRIDGED, SWITCHED or FAILED changes nothing until
  the move is in ALIGNED.
- A written 0 is held as 1, and reads return 1, so a move needs at least one
  equal overhead block counted since ARM. Bits [31:16] of a write are
  ignored.
  A COUNT of 65,535 is reached only when MATCHED saturates.

With the reset value 4 the block behaves as release 1.0, which had no VERIFY
register and used four.

A read of an overhead block with MFN equal to the switch multiframe on a
logical slot with ``OWNED = 1``, ``OWNER = m`` and an assigned standby half
decides the switch, whether or not the guard has opened. It gives SWITCHED in
VERIFIED, and FAILED with result 2 in BRIDGED or ALIGNED. The MFN is taken
from the active lane's block. In VERIFIED, a difference compared in the same
advance as the read that decides the switch fails the move with result 2.

The switch multiframe is loaded in the cycle in which the bridge is seen and
reads 0 from ARM until then. A compare that reaches the move while its state
is ARMED, the bridge cycle included, decides nothing, so the switch check
acts in BRIDGED, ALIGNED and VERIFIED only, against the switch multiframe
that the bridge carried. A switch multiframe that the read side has already
reached by the bridge cycle is not lost:

- the next read of that multiframe on one of the move's owned slots in
  BRIDGED or ALIGNED fails the move with result 2 (a client of several slots
  reads it on each of them);
- if no such read comes before the alignment, the alignment finds the switch
  multiframe passed and fails the move with result 3.

After a switch the table is left as it is when the move is released, so the
client stays on its new lanes with the same logical slots and tags. RELEASE
clears ``OWNED`` in every table entry owned by the move. The write offsets of
the new slots stay until the host changes them.

Events
~~~~~~

Each event is raised by the core for one cycle, and crosses to the register
port as a toggle. The core keeps a pending bit for each event and changes each
toggle at most once in five ``core_clk`` cycles, so events that come close
together reach the register port, at least once, and never cancel. Several
events of one kind may set the sticky bit only once.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - BRIDGE
   * - 1
     - ALIGNED
   * - 2
     - REFUSED
   * - 3
     - VERIFIED
   * - 4
     - SWITCHED
   * - 5
     - MISSED
   * - 6
     - POINTER_JUMP

Registers
---------

Access
~~~~~~

The register port is an AHB-Lite slave with 32-bit words. A transfer is taken
when ``hsel``, ``htrans[1]`` and ``hready`` are high. ``hburst``, ``hprot``
and ``hmastlock`` are ignored, and so is a transfer with ``htrans[1]`` low.
A transfer with ``hsize`` other than 2 (word) or ``haddr[1:0]`` other than 0
gets an ERROR response (two cycles: ``hreadyout`` low with ``hresp`` high,
then both high) and has no effect.

Addresses below ``0x010`` are the port's own registers and answer with no wait
state. Addresses from ``0x010`` up are core registers. A core access is
carried by a four-phase request and acknowledge with address and data held,
and ``hreadyout`` stays low until it completes. Its data phase lasts 6 or 7
``hclk`` cycles. A map access waits in addition for a cycle without a lookup
in every lane (lane 0 alone for a read), which gives 7 to 9 cycles, and an
access that comes straight after another core access waits up to two cycles
more for the handshake to return to idle. Outside its own data phases the port
drives ``hreadyout`` high and ``hresp`` low. While ``core_awake`` is 0, a core
access gets an ERROR response and has no effect.
If the core enters reset during a core access, the access ends with ERROR and
has been made once or not at all. Unmapped core addresses read 0 and ignore
writes.

Register port registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - ``0x44465201``.
   * - 0x004
     - HOST_STATUS
     - RO
     - [0] core_awake: the core is out of reset, as seen on ``hclk``.
       [1] busy: a core handshake has not returned to idle.
   * - 0x008
     - EVENTS
     - RW1C
     - [6:0] sticky event bits, cleared by writing 1.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - [6:0] enables ``irq`` for each event bit. Reset 0.

Core registers
~~~~~~~~~~~~~~

Bits that a field list does not name read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x010
     - CTRL
     - RW
     - [6:0] DELAY (D, reset 64). [9:8] REF_LANE (reset 0).
   * - 0x014
     - POINTER
     - RO
     - [11:0] P. [12] loaded. [13] sending (guard over).
   * - 0x018
     - LANE_SKEW
     - RO
     - [8l+7:8l] skew of lane l, signed.
   * - 0x01C
     - MOVES
     - RO
     - Number of move contexts.
   * - 0x020
     - VERIFY
     - RW
     - [15:0] COUNT, in MATCHED's unit: equal overhead blocks that a move in
       ALIGNED needs before it verifies (Compare). Reset 4. A written 0 is
       held as 1. Reads return the held value. From release 1.1.
   * - 0x400 + 4 w
     - ACTIVE_MAP[w]
     - RW
     - w = 0 to 39. [13:0] entry of slot 2 w, [27:14] entry of slot
       2 w + 1. Reads return lane 0's copy.
   * - 0x500 + 4 w
     - STANDBY_MAP[w]
     - RW
     - As ACTIVE_MAP.
   * - 0x600 + 4 n
     - TABLE[n]
     - RW
     - n = 0 to 79. [1:0] ACTIVE_LANE, [2] ACTIVE_ASSIGNED, [5:4]
       STANDBY_LANE, [6] STANDBY_ASSIGNED, [11:8] OWNER, [12] OWNED.
       Reset: all 0.
   * - 0x800 + 4 s
     - WRITE_OFFSET[s]
     - RW
     - s = 0 to 79. [7:0] signed offset. Reset 0.
   * - 0xC00 + 16 m
     - CTX_CTRL[m]
     - RW
     - m = 0 to MOVES - 1. [6:0] CLIENT. [9:8] command, write only (1 ARM,
       2 RELEASE, others none). CLIENT is written only with ARM in IDLE.
   * - 0xC04 + 16 m
     - CTX_STATUS[m]
     - RO
     - [2:0] state. [5:4] result. [15:8] new offset (signed). [23:16]
       switch multiframe. [31:24] MFN of the aligning sighting. The new
       offset and the MFN of the aligning sighting read 0 from ARM until the
       alignment decision, which sets both also when it refuses the move or
       finds the switch multiframe passed. A dropped decision (When requests
       meet) sets neither. A refused offset outside -128 to 127 reads as its
       low 8 bits.
   * - 0xC08 + 16 m
     - CTX_COUNT[m]
     - RO
     - [15:0] MATCHED. [31:16] MISMATCHES. Both read 0 in ARMED and BRIDGED
       (Compare).

Map contents have no reset value. After power-up the host writes all 40
words of both maps before it assigns any slot.

When requests meet
~~~~~~~~~~~~~~~~~~

- When a host table write and a switch meet on the same entry in one cycle,
  the switch is applied first and the host write after it, so the written
  value stands.
- When a host write to WRITE_OFFSET and an alignment load meet on the same
  slot in one cycle, the alignment load stands.
- When RELEASE and a switch of the same move come in one cycle, the switch is
  applied to the table, SWITCHED is raised, and the context goes to IDLE.
- When RELEASE and another transition of the same move come in one cycle, the
  context goes to IDLE, but the transition's event is raised and its result
  is set. An alignment decided in that cycle loads no offset and sets neither
  the new offset nor the MFN of the aligning sighting.
- When a read of the switch multiframe reaches a BRIDGED move in the cycle of
  its alignment decision, the read is taken first. The move fails with result
  2 and event MISSED. The decision is dropped, loads no offset and sets neither
  the new offset nor the MFN of the aligning sighting.
- A RELEASE cancels an alignment in flight. A decision that reaches a context
  no longer in BRIDGED, because the context was released or failed after it
  was taken for the decision, is dropped. The decision then loads no offset,
  sets no result, raises no event and sets no ``CTX_STATUS`` field. ARM clears
  the sightings, so a context armed again never aligns on those of its
  previous life. An alignment accepted before the cycle of the RELEASE still
  loads its offset.
- The host writes no table entry owned by a move while that move is ARMED or
  BRIDGED, and releases the move first. It gives a move its entries
  (``OWNED = 1``, ``OWNER = m``) before the ARM, or in ARMED before the far
  end starts the bridge. The window check and the offset load read the table
  in different cycles, so a write between them could load the offset into a
  slot on a lane that was never checked.
- A host map write and a lookup of the same word are covered in
  Classification.
- A VERIFY write and a compare of the same move during the access may be
  taken in either order. A move whose MATCHED reaches a lowered COUNT while a
  mismatch is compared can therefore verify and return to ALIGNED, or stay in
  ALIGNED.
- An ARM and a compare of the same move in one cycle: the ARM clears both
  counters and the compare adds nothing to either.
- Two core accesses never overlap. The next one starts when the handshake has
  returned to idle.

Resets
------

Each domain is released from reset on its own clock.

Core reset alone (``core_rst_n`` low, ``hresetn`` high):

- Every context goes to IDLE, every write offset to 0, every table entry to
  unassigned and not owned, CTRL and VERIFY to their reset values, and the
  pointer is not loaded. Map contents are kept but must be rewritten before use.
- Input blocks are dropped, and ``fab_valid`` is 0, during the reset and until
  the pointer has been loaded and has advanced 128 times and the host has
  assigned table entries again.
- ``core_awake`` falls within three ``hclk`` cycles of the reset reaching the
  core. A core access in flight ends with ERROR. After the reset the core acts
  on no request until it has seen the request low, so a request from before
  the reset is never carried out after it.
- Pending events are dropped. The event toggles return to 0 in the fourth
  core cycle of the reset, three cycles after ``core_awake`` has fallen, when
  the register port has already stopped detecting. The port takes the new
  levels into its references, so it sees no event from the reset itself.

Register port reset alone (``hresetn`` low, ``core_rst_n`` high):

- ID, EVENTS, IRQ_ENABLE and the handshake return to their reset values.
  Traffic, moves and core registers, VERIFY among them, carry on.
- A core access cut by the reset has been made once or not at all.
- During its reset, and while ``core_awake`` is 0, the port loads its event
  references from the synchronized toggle levels. It detects events only from
  the second ``hclk`` cycle after both have ended, so a reset neither repeats
  nor invents an event. Events raised in the core during that time are lost.
- ``core_awake`` is correct in the first cycle after the reset, because its
  synchronizer has no reset.

Each reset ends inside the block on the second rising edge of its own clock
after its pin rises, because the pin passes a two-flop synchronizer. For the
register port that is the second ``hclk`` edge after ``hresetn`` rises. The
first address phase taken is the one sampled on the next edge, and it is
answered normally, with a core access made if ``core_awake`` is 1. For the
core, the first cycle after its reset is the first in which ``core_awake``
reads 1, and a core access made then is carried out. An address phase
presented while the port is still in reset is ignored.

A request that the port raises after a core reset has begun, but before it
has seen ``core_awake`` fall, can reach the core after the reset. It is then
made once, and the access still ends with ERROR.

A VERIFY write that a core reset cuts leaves COUNT at 4, unless it reached
the core after the reset as above, when COUNT holds the written value. A
VERIFY write that a register port reset cuts leaves COUNT at its old or its
written value.

Test mode
---------

With ``test_mode`` = 1 both domains run on ``tclk`` and their reset
synchronizers are bypassed (held out of reset). With ``scan_en`` = 1 the
sixteen chains shift from ``scan_in[i]`` to ``scan_out[i]``. The chain list,
with lengths and the cells in order, is written by the layout flow.
