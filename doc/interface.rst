Yenisei-CLT interface
=====================

Yenisei-CLT looks up wireless clients. Each CAPWAP header accepted on the header
link gives exactly one 128-bit descriptor on the result link, in the order of
acceptance. The table is a four-way cuckoo hash of 4 x 1,024 slots with a stash
of 32 entries in flops. The management CPU edits the table with 128-bit commands
on a credit link and reads status and counters over APB. This page gives what is
seen at the ports and registers of ``clt_top`` and at the ports of its two
partitions, ``clt_front`` and ``clt_way``, in releases 2.1, 3.0, 4.0 and
5.0. Release 3.0 builds release 2.1's ready gates into its base layers,
release 4.0 adds the clear of the core's copy of ECC_INJECT by a core reset
(section Error injection), and release 5.0 keeps release 4.0's function on
new base layers. Otherwise the four differ at the ports and registers only
in their revision. The core clock
runs at 888 ps (the 1.125 GHz grade) or at 941 ps, and a figure that depends
on it is given at both where they differ. Section Resets says how release
2.0 and earlier differ at the ready ports, and section Revision field how the
releases are told apart.

Byte and bit order
------------------

Buses are big-endian in bytes: byte 0 of ``hdr_data`` is ``hdr_data[511:504]``
and byte 63 is ``hdr_data[7:0]``. Within a byte, bit 7 is the most significant
bit. A field of several bytes has its first byte most significant.

Top-level ports
---------------

All ports but ``pclk``, ``presetn``, the APB group and ``mon_alarm`` belong to
``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 888 ps (the grade) or 941 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the port
   * - ``pclk``
     - in
     - 1
     - APB and monitor clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the port
   * - ``hdr_valid``
     - in
     - 1
     - header valid
   * - ``hdr_data``
     - in
     - 512
     - header window, starting at the first byte of the CAPWAP header
   * - ``hdr_meta``
     - in
     - 64
     - metadata; bits 10:0 are the tunnel index, the rest is carried through
   * - ``hdr_ready``
     - out
     - 1
     - header ready; a header is accepted on an edge where ``hdr_valid`` and ``hdr_ready`` are both high
   * - ``res_valid``
     - out
     - 1
     - descriptor valid; once high, it stays high and ``res_data`` stays unchanged until the descriptor is taken, or until ``res_valid`` falls at edge 4 of ``rst_n``
   * - ``res_data``
     - out
     - 128
     - descriptor
   * - ``res_ready``
     - in
     - 1
     - descriptor taken on an edge where ``res_valid`` and ``res_ready`` are both high
   * - ``upd_valid``
     - in
     - 1
     - command valid, one command per cycle at most
   * - ``upd_data``
     - in
     - 128
     - command
   * - ``upd_credit``
     - out
     - 1
     - one pulse of one cycle for each command slot returned to the sender
   * - ``upd_ready``
     - out
     - 1
     - high while the link is open; low while the top's core logic is in its synchronized reset (section Resets)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, zero outside a read's last cycle with two exceptions: in the cycle after a master drops a read it can show that read's answer (section APB registers), and in the first cycle of the APB logic's synchronized reset it can hold the data of a read that the reset cut off, with ``apb_pready`` low (section Resets); free in test mode while ``apb_pready`` is held low
   * - ``apb_pready``
     - out
     - 1
     - transfer complete; low while the APB logic is in its synchronized reset (section Resets), and in test mode low while ``presetn``'s synchronizer holds the reset, although ``test_mode`` holds the APB logic released
   * - ``apb_pslverr``
     - out
     - 1
     - transfer error, valid only while ``apb_pready`` is high
   * - ``mon_alarm``
     - out
     - 1
     - monitor over-temperature alarm, synchronized to ``pclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - holds the synchronized resets released; 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - scan chain outputs

Scan chains are stitched in layout. Chains 0 to 3 belong to ``u_front``,
chains 4 + 2N and 5 + 2N to ``u_wayN``, and chains 12 to 23 to the top's own
flops. Chain 23 holds the ``pclk`` flops. In the RTL every ``scan_out`` bit is
driven low.

Header link and descriptors
---------------------------

Parsing
~~~~~~~

The window starts at the CAPWAP header (RFC 5415, section 4.3). The fields used
are:

.. list-table::
   :header-rows: 1

   * - field
     - bits of the window
     - use
   * - preamble (version and type)
     - byte 0
     - must be 0x00
   * - HLEN
     - byte 1 bits 7:3
     - header length in 4-byte words
   * - RID
     - byte 1 bits 2:0 and byte 2 bits 7:6
     - radio ID, the low 5 bits of the key
   * - WBID
     - byte 2 bits 5:1
     - binding; 1 (IEEE 802.11) is the only one accepted
   * - T
     - byte 2 bit 0
     - 1: the payload is a native 802.11 frame; 0: an 802.3 frame
   * - F
     - byte 3 bit 7
     - fragment
   * - K
     - byte 3 bit 3
     - keep-alive
   * - fragment offset
     - byte 6 and byte 7 bits 7:3
     - offset of a fragment, in 8-byte units

The payload starts at byte P = 4 x HLEN. The client MAC address is the six
bytes at P + 10 (802.11 address 2) when T is 1, and at P + 6 (802.3 source
address) when T is 0. The key is then:

.. list-table::
   :header-rows: 1

   * - key bits
     - content
   * - 63:16
     - client MAC, first byte in bits 63:56
   * - 15:5
     - tunnel index, ``hdr_meta[10:0]``
   * - 4:0
     - RID

A header is unparseable, and gives a descriptor with the parse-error flag set and
no hit, when any of these hold: the preamble is not 0x00; WBID is not 1; HLEN is
less than 2; K is 1; F is 1 and the fragment offset is not zero; the six MAC
bytes do not lie wholly inside the 64-byte window (P + 16 > 64 with T = 1, or
P + 12 > 64 with T = 0). A first fragment (F = 1, offset 0) is looked up as
usual.

Flow control
~~~~~~~~~~~~

``hdr_ready`` is a register output. It falls at edge 4 of ``rst_n``, with the
front's logic reset (section Resets), and stays low until all four ways have
finished clearing their SRAMs. It is also low in every cycle in which the update
engine injects a table or stash write and while no result slot is free, and high
in every other cycle. There are 24 result slots. A slot is taken by each
accepted header and returned when its descriptor leaves on the result link. The
return takes up to four cycles to reach the front, so ``hdr_ready`` may stay low
for up to four cycles after a descriptor leaves. ``hdr_valid`` may rise and fall freely, and
``hdr_data`` and ``hdr_meta`` are only sampled on an accepting edge.

Latency is counted from the accepting edge to the first edge at which
``res_valid`` is high for that header, with ``res_ready`` held high, which is
the edge at which the descriptor is taken. The output register is loaded at the
13th edge after the accepting edge, so the latency is 14 cycles when every
earlier descriptor has been taken by the 13th edge and ``res_ready`` is high at
the 14th, within the 16 that the specification allows.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - 127
     - hit
     - the key was found in a way or in the stash
   * - 126:124
     - source
     - way 0 to 3, or 4 for the stash; 0 on a miss
   * - 123
     - slot
     - slot of the winning way entry; 0 for the stash and on a miss
   * - 122:120
     - version
     - version of the winning entry
   * - 119:116
     - role
     -
   * - 115:104
     - VLAN
     -
   * - 103:84
     - policy pointer
     -
   * - 83:72
     - key-cache index
     -
   * - 71
     - corrected
     - at least one of the eight words read for this lookup had a corrected single-bit error
   * - 70
     - uncorrectable
     - at least one of the eight words read had an uncorrectable error
   * - 69
     - parse error
     - the header could not be parsed; hit is 0
   * - 68:64
     - reserved
     - zero
   * - 63:0
     - metadata
     - ``hdr_meta`` of the header

On a miss, bits 126:72 are zero. On a parse error, bits 127:70 are zero.

Lookup and merge
~~~~~~~~~~~~~~~~

Each way N reads the two slots of bucket h\ :sub:`N`\ (key). A slot hits when its
word is not uncorrectable, the corrected entry is valid and its key equals the
lookup key. When both slots of a way hit, the way returns the newer one; slot 0
wins when neither is newer. The stash hits on each valid entry whose key equals
the lookup key. Its hits are reduced in pairs of neighbouring indexes, then in
pairs of those results, and so on up to one: in each pair the upper entry is
taken when it hits and either the lower one misses or the upper one is newer.
With two stash hits this keeps the newer one, and the lower index on equal
versions.

Version a is newer than version b when (a - b) mod 8 is 1, 2 or 3. The merge
takes the candidates in the order way 0, way 1, way 2, way 3, stash, keeps the
first hit, and replaces it by each later hit that is newer than the one kept.
The way's choice between its two slots uses the same rule.

The rule orders only copies that are one to three versions apart. The CPU
therefore keeps at most two copies of a key, moves only the newer copy, deletes
only the older one while two exist, and keeps the two within one to three
versions. A table that breaks these rules still gives the outcome of the rules
above, which may be the older copy.

Entry and codeword
------------------

A table entry has 116 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 115
     - valid
   * - 114:112
     - version
   * - 111:48
     - key
   * - 47:44
     - role
   * - 43:32
     - VLAN
   * - 31:12
     - policy pointer
   * - 11:0
     - key-cache index

A slot holds a 124-bit codeword in the low bits of a 128-bit SRAM word, whose
bits 127:124 are written as zero and ignored on reads. Codeword bits 115:0 are
the entry d\ :sub:`0` to d\ :sub:`115`, bits 122:116 are the check bits
c\ :sub:`0` to c\ :sub:`6`, and bit 123 is the overall parity p.

The code is an extended Hamming code. Data bit d\ :sub:`k` has the position
q\ :sub:`k`, the (k + 1)-th integer of 3, 5, 6, 7, 9, 10, ... (the integers from 3
upward that are not powers of two), so q\ :sub:`0` = 3 and q\ :sub:`115` = 123.
Check bit c\ :sub:`j` has the position 2\ :sup:`j` and is the XOR of every
d\ :sub:`k` whose q\ :sub:`k` has bit j set. p is the XOR of all 123 other bits.
The all-zero word is therefore a codeword, of an invalid entry.

On a read, the syndrome s is the XOR of the positions of all set data and check
bits, and e is the XOR of all 124 bits:

.. list-table::
   :header-rows: 1

   * - s
     - e
     - outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error, corrected: the bit at position s is flipped (s = 0 is p itself); a position above 123 leaves the data as read
   * - not 0
     - 0
     - uncorrectable; the slot never hits

Hash functions
--------------

Way N's bucket is bits 8:0 of a CRC-16 of the 64-bit key with polynomial
P\ :sub:`N`, initial value 0xFFFF, the key fed from bit 63 down to bit 0, no
reflection and no final XOR. One step with input bit b is
``c = (c << 1) ^ (P if (c[15] ^ b) else 0)``, kept to 16 bits.

.. list-table::
   :header-rows: 1

   * - way
     - P
   * - 0
     - 0x1021
   * - 1
     - 0x8005
   * - 2
     - 0x3D65
   * - 3
     - 0x8BB7

Test vectors, buckets of ways 0 to 3:

.. list-table::
   :header-rows: 1

   * - key
     - way 0
     - way 1
     - way 2
     - way 3
   * - 0x0000000000000000
     - 318
     - 208
     - 421
     - 245
   * - 0xFFFFFFFFFFFFFFFF
     - 479
     - 241
     - 21
     - 170
   * - 0x0011223344550001
     - 290
     - 245
     - 174
     - 129
   * - 0x123456789ABCDEF0
     - 292
     - 463
     - 507
     - 496

Bucket b lies in bank b[8] at row b[7:0]. Each bank is two SRAMs, one per slot.

Update link
-----------

Credits
~~~~~~~

The sender keeps a credit count, zero while ``upd_ready`` is low. After the core
reset ends, ``upd_ready`` rises and ``upd_credit`` is then high for 16 cycles,
one credit each. The sender adds one credit for each cycle in which
``upd_credit`` is high, and spends one for each cycle in which it drives
``upd_valid`` high. A command arriving while ``upd_ready`` is low is ignored.
The block returns a credit when it takes a command out of its 16-entry FIFO,
whether the command is executed or rejected. A command that arrives with the
FIFO full, which a sender that keeps the rule never causes, is dropped and
counted as rejected.

When the core domain enters reset, ``upd_ready`` falls, queued commands are
discarded and the sender sets its credits to zero.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:125
     - opcode
   * - 124:120
     - location A
   * - 119:115
     - location B
   * - 114:0
     - entry bits 114:0 (version, key, role, VLAN, policy pointer, key-cache index)

A table location is ``{2'b00, way[1:0], slot}``. A stash location is the stash
index, below the stash depth of 32.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - effect
   * - 0
     - reserved
     - rejected
   * - 1
     - ADD
     - writes the entry, valid, to table location A in bucket h\ :sub:`way`\ (key)
   * - 2
     - DELETE
     - clears table location A in bucket h\ :sub:`way`\ (key); only the key of the entry is used
   * - 3
     - MOVE
     - writes the entry with version + 1 (mod 8) to table location B, then clears table location A
   * - 4
     - STASH_ADD
     - writes the entry, valid, to stash index A
   * - 5
     - STASH_DELETE
     - clears stash index A
   * - 6
     - MOVE_TO_STASH
     - writes the entry with version + 1 to stash index B, then clears table location A
   * - 7
     - MOVE_FROM_STASH
     - writes the entry with version + 1 to table location B, then clears stash index A

A command is rejected, takes no slot and counts in CMD_REJECTED when its opcode
is 0, a table location has bits 4:3 not zero, a stash location is 32 or more, or
a MOVE names the same location twice. Fields that the opcode does not use are
ignored. The entry of a MOVE carries the version of the old copy. Nothing checks
that the old copy is there.

Execution
~~~~~~~~~

The engine runs commands in the order received. Each write takes one slot of the
pipeline in place of a header, so MOVE, MOVE_TO_STASH and MOVE_FROM_STASH each
take two consecutive slots: the new copy first, the clear second. No lookup can
fall between them, so every lookup finds the moved key in exactly one place, old
before the move and new after it.
A lookup sees every write whose slot came before its own and none after. Table
and stash writes take effect at the same point of the stream.

The engine waits until all four ways have cleared their SRAMs after a core reset
before it injects anything, so commands that arrive during the clear wait in the
FIFO and take effect afterwards. Two commands to one location take effect in
order, so the later one wins. Between a command and the headers accepted while it
waits in the FIFO, the order is free: the command takes effect at the first slot
the engine gives it. A command's first slot comes at the fourth ``clk`` edge
after the edge that samples its ``upd_credit`` pulse, and ``hdr_ready`` is low
when sampled at that edge.

Error injection
~~~~~~~~~~~~~~~

While ECC_INJECT enables a bit position, that bit of the codeword is flipped on
every table write of an entry (ADD, and the new copy of MOVE and
MOVE_FROM_STASH). Clears and stash writes are never changed. One enabled bit
makes every such entry read as corrected; two make it uncorrectable. Positions
124 to 127 flip nothing, and equal positions A and B flip their bit once. The
flips change only the stored word: the entry is written into the buckets of
its command's key, even when a flipped bit lies in the key field. A change of
ECC_INJECT applies to table writes injected from 32 core cycles after the APB
write completes, and never to a table write whose slot comes by the fifth
``clk`` edge after the ``pclk`` edge at which the write completes, because the
change crosses into the core through a two-flop synchronizer. Table writes
injected between these take the old or the new value. The core holds a copy of ECC_INJECT, which a
core reset clears. Once the core leaves reset, the APB logic sends the
register's value again, and the copy takes it long before the SRAM clear ends,
so the table writes after a core reset take the register's value, or zero
while the APB logic is in reset. Releases 3.0 and earlier keep the copy
through a core reset, and a clear or value that reaches the core during one
is lost. Their table writes made while ``presetn`` is still low after a chip
reset or a power-up can therefore carry an older ECC_INJECT value, or a
random one.

APB registers
-------------

APB is APB3: a transfer is a setup cycle with ``apb_psel`` high, then access
cycles with ``apb_penable`` high until ``apb_pready`` is high. Core-domain
registers (0x040 to 0x058) take several ``pclk`` cycles to read, because each
read crosses to ``clk`` and back, and so does a write to COUNTER_CLEAR.
Transfers to the ``pclk`` registers and to unused addresses, 0x060 and up
included, complete in their first access cycle without error, also while the
core domain is in reset. Writes to read-only registers and to unused addresses
change nothing, and reads of unused addresses return zero. A transfer that the
master drops, as it does in its own reset, ends unanswered. If the master drops
it at the edge at which the block registers its answer, ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` show that answer for one cycle with
``apb_psel`` low, and no answer follows.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ID
     - RO
     - 31:8: 0x434C54; 7:0: revision, 0x50 in release 5.0, 0x40 in release 4.0, 0x30 in release 3.0 and 0x21 in release 2.1 (section Revision field), so ID reads 0x434C5450, 0x434C5440, 0x434C5430 or 0x434C5421
   * - 0x004
     - STATUS
     - RO
     - 0: init done; 1: core domain in reset; 2: alarm, synchronized level (bits 0 and 1 follow the core domain through a synchronizer, a few ``pclk`` cycles late)
   * - 0x008
     - ALARM
     - RW1C
     - 0: alarm seen since last cleared (sticky)
   * - 0x00C
     - MON_CTRL
     - RW
     - 0: start; 3:1: select
   * - 0x010
     - MON_STATUS
     - RO
     - 11:0: code; 16: done
   * - 0x014
     - ECC_INJECT
     - RW
     - 6:0: position A; 7: enable A; 14:8: position B; 15: enable B
   * - 0x040
     - LOOKUPS
     - RO, core
     - descriptors written into the result FIFO
   * - 0x044
     - HITS
     - RO, core
     - of those, with hit set
   * - 0x048
     - STASH_HITS
     - RO, core
     - of those, from the stash
   * - 0x04C
     - ECC_CORRECTED
     - RO, core
     - descriptors with the corrected flag
   * - 0x050
     - ECC_UNCORRECTABLE
     - RO, core
     - descriptors with the uncorrectable flag
   * - 0x054
     - CMD_DONE
     - RO, core
     - commands executed
   * - 0x058
     - CMD_REJECTED
     - RO, core
     - commands rejected
   * - 0x05C
     - COUNTER_CLEAR
     - WO, core
     - bit i clears the counter at 0x040 + 4i (bits 6:0); reads return zero

Counters are 32 bits and wrap. Each counts its events since the core reset or
since the last write to COUNTER_CLEAR that named it, so after a partial clear a
counter can exceed the one that it is a subset of (HITS above LOOKUPS, for
example). A read of a core-domain register
while the core domain is in reset, or when the core domain enters reset during
the read, completes with ``apb_pslverr`` high and ``apb_prdata`` zero. A read
that completes without an error returns a value that the counter held at one
instant during the read.

MON_CTRL bits go to the monitor's ``start`` and ``sel`` inputs from
falling-edge flops. A measurement is started by writing start = 1 with the
select, waiting for done in MON_STATUS, and writing start = 0.

Revision field
~~~~~~~~~~~~~~

ID bits 31:8 read 0x434C54 in every release. Bits 7:0 are the revision, with
the base revision in bits 7:4 and the metal-only fix in bits 3:0. A new set of
base layers raises bits 7:4 and starts bits 3:0 at zero, and each metal-only
fix of those base layers raises bits 3:0.

.. list-table::
   :header-rows: 1

   * - bits 7:0
     - release
   * - 0x01
     - release 1.0 or release 1.1
   * - 0x20
     - release 2.0
   * - 0x21
     - release 2.1
   * - 0x22 to 0x2F
     - later metal-only fixes of release 2.0
   * - 0x30
     - release 3.0
   * - 0x31 to 0x3F
     - metal-only fixes of release 3.0
   * - 0x40
     - release 4.0
   * - 0x41 to 0x4F
     - metal-only fixes of release 4.0
   * - 0x50
     - release 5.0
   * - 0x51 to 0x5F
     - metal-only fixes of release 5.0

Releases 1.0 and 1.1 both read 0x01, which stands for release 1.x as a whole.
Base revision 0 is used for nothing else. Release 1.0 has no COUNTER_CLEAR and
release 1.1 has it, so software cannot tell from the revision whether
COUNTER_CLEAR exists on a part that reads 0x01. Every revision from 0x20 on
has it.

Release 2.1 is the first metal-only fix of release 2.0, so it keeps base
revision 2 and reads 0x21, with revision bit 0 moved to its tie-high cell. It
gates ``apb_pready`` and ``upd_ready`` with the synchronized reset of the logic
behind each port. Release 3.0 has new base layers, so it raises the base
revision to 3 and reads 0x30, with revision bits 4 and 5 on their tie-high
cells and the others on their tie-low cells. Its RTL holds release 2.1's ready
gates. Release 4.0 has new base layers again and reads 0x40, with revision
bit 6 on its tie-high cell. Its core reset clears the core's copy of
ECC_INJECT (section Error injection). Release 5.0 has release 4.0's function
on new base layers of the top and reads 0x50, with revision bits 6 and 4 on
their tie-high cells. A part that reads 0x21, 0x30, 0x40 or 0x50 has the
ready ports described in section Resets, and a part that reads 0x20 or 0x01
has those of section Release 2.0 and earlier.

Revision tie cells
~~~~~~~~~~~~~~~~~~

Each revision bit has a pair of its own, a tie-high cell and a tie-low cell,
of which only one drives the bit. Synthesis keeps both cells, so the read
logic takes every bit from a cell's output and never folds it into a
constant. A metal-only fix changes a bit by moving its wire from one cell of
the pair to the other, and no base layer changes. The two cells of a pair
must therefore stand side by side in the layout, so that the fix needs only
a short wire. Bit i lies in ``u_apb_regs.g_revision[i].u_bit``, with the
cells ``u_tie_high`` (output ``H``) and ``u_tie_low`` (output ``L``). Bits
31:8 are constants of the read logic and can change only with the base
layers.

Counter clear
~~~~~~~~~~~~~

A write to COUNTER_CLEAR crosses to the core by the same request and
acknowledge handshake as a counter read, and completes only once the core has
taken the clear. The write data's bits 6:0 are held in ``pclk`` flops from the
cycle that starts the transfer until the next counter read or clear starts. A
counter read holds zero there, so a read never changes a counter. The core
copies the held bits into a ``clk`` register in the cycle after it sees the
synchronized request, and every counter whose bit is set loads zero at the
next ``clk`` edge. All counters named in one write are cleared at the same
edge. Bits 31:7 are ignored, and a write of zero completes the handshake and
clears nothing. A read of COUNTER_CLEAR does not cross: it completes in its
first access cycle with zero and no error, whether or not the core domain is in
reset.

At the nominal clock periods (``clk`` at 888 or 941 ps, ``pclk`` at 10 ns) the
timing is as follows, counted from the ``pclk`` edge that ends the setup cycle
(edge 0):

- the request leaves the ``pclk`` side at edge 1,
- the counters are cleared at the fourth or fifth ``clk`` edge after ``pclk``
  edge 1 (two synchronizer stages, the copy and the clear), so always before
  ``pclk`` edge 2,
- the acknowledge crosses back through two stages, and ``apb_pready`` is high
  in the cycle after ``pclk`` edge 4, so the write completes at edge 5, in its
  fifth access cycle, exactly as a counter read does.

Where requests meet on a counter or on the handshake, the outcome is:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a counted event in the cycle of the clear
     - the clear comes first, so the event is counted after it and the counter
       reads 1 (2 for two rejections in CMD_REJECTED)
   * - a read of a counter that a clear names
     - APB carries one transfer at a time. A read that follows the write
       returns a count taken after the clear, and a read that came before it
       returns a count taken before. Each read returns a value that the counter
       held at one instant.
   * - two writes in a row
     - the second write's setup cycle comes after the first has completed, and
       the first has been taken by the core by then, so no clear is lost or
       overtaken
   * - a write whose setup cycle starts 24 ns or more after ``rst_n`` falls,
       while the core domain is in reset
     - completes in its first access cycle with ``apb_pslverr`` high, as a
       counter read does. The core reset has cleared every counter already.
   * - ``rst_n`` falls less than 24 ns before the setup cycle, or during the
       write
     - the ``pclk`` side sees the core domain in reset two or three ``pclk``
       edges late. If the core took the clear before its reset (``rst_n`` falls
       after edge 2), the write completes without error at edge 5. If ``rst_n``
       falls more than 4 ns before edge 2, the write completes with
       ``apb_pslverr`` high, in its first access cycle or a later one. Within
       the 4 ns before edge 2 either outcome may occur. In every case each
       counter reads zero after the reset, because the request is withdrawn
       before a core reset of the minimum length ends. Counter reads behave
       the same way.
   * - ``presetn`` falls during the write
     - a write that completes by the edge at which ``apb_pready`` falls
       (section Resets) completes normally. Any other write ends without
       ``apb_pready``. Either every counter that the write names is cleared at
       one edge, or none is. The held bits have no reset, so they never change
       under a request that the core may still see. ``presetn`` resets the APB
       master as well, which drops ``apb_psel`` while it lasts. A master that
       holds the transfer through the reset has it taken again afterwards, as
       a write in the first ``pclk`` cycle after ``presetn`` rises (below), so
       its counters are cleared once or twice.
       They are cleared twice when the request left the ``pclk`` side (one
       edge after the setup cycle) by the edge at which the APB logic's
       synchronized reset falls, and the write had not completed by the edge
       at which ``apb_pready`` falls. This includes a write whose acknowledge
       arrives just as the reset falls: its ready register rises in the first
       cycle of the reset, where the gate hides it. No third clear can occur,
       because a ready that the gate hides comes only when the APB logic is
       already in reset, and the next edge clears that logic before it can
       take the transfer again.
   * - a write in the first ``pclk`` cycle after ``rst_n`` rises
     - completes with ``apb_pslverr`` high, because the ``pclk`` side sees the
       core domain leave reset through a two-flop synchronizer. A write whose
       setup cycle starts four or more ``pclk`` cycles after ``rst_n`` rises is
       taken. In between, either outcome may occur.
   * - a write in the first ``pclk`` cycle after ``presetn`` rises, with the
       core domain out of reset
     - the APB logic is still in its synchronized reset and misses the setup
       cycle. It starts the transfer from the first access cycle that it sees,
       so the write is taken and completes in its sixth or seventh access
       cycle. The ``pclk`` side's view of the core reset comes through a
       synchronizer without reset, so ``presetn`` does not change it: with the
       core domain in reset the write gets ``apb_pslverr`` as above.
   * - both resets during the write
     - as for the core reset: the transfer ends, and every counter reads zero
       after the resets

Resets
------

Each reset pin passes through a two-flop synchronizer on its own clock, and the
synchronized reset then clears the flops of its domain. Edges in this section
are counted in the domain's own clock from edge 1, the first edge after the
reset pin changes. The counts assume that the synchronizer's first stage takes
the change at edge 1. When the pin changes so close to edge 1 that the first
stage resolves to the old value, it takes the change at edge 2 and every count
is one higher. A port that falls at edge N is still high when sampled at edge N,
so a transfer can complete at that edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` alone
     - 40 ns
     - clears the core pipeline, the result FIFO, the command FIFO, the stash and
       the counters; the ways clear their SRAMs afterwards, in 256 cycles. The
       top's core logic reset, which is the synchronizer's output registered
       once, falls at edge 3, and ``upd_ready`` falls with it. ``hdr_ready``,
       ``res_valid`` and ``upd_credit`` fall at edge 4. After ``rst_n`` rises,
       ``upd_ready`` rises at edge 4, and ``hdr_ready`` rises at edge 265 after
       ``rst_n`` rises, or later while write slots of queued commands hold it
       low. APB keeps working, and reads of core registers and writes to
       COUNTER_CLEAR give ``apb_pslverr``.
   * - ``presetn`` alone
     - 40 ns
     - clears MON_CTRL, ECC_INJECT and ALARM and ends any APB transfer. The APB
       logic's synchronized reset falls at edge 2, and ``apb_pready`` falls with
       it, so a transfer can still complete at edges 1 and 2. The registers are
       cleared at edge 3. After ``presetn`` rises, the APB logic runs again from
       edge 3, which is the earliest edge at which ``apb_pready`` can rise.
       Lookups and commands go on.
   * - both
     - 40 ns
     - both of the above

A reset's minimum length covers the two-flop synchronizer and the reset pipeline
into the partitions with margin, in each domain. 40 ns is 45 core cycles at
888 ps, 42 at 941 ps, and four ``pclk`` cycles. The ``mon_alarm`` synchronizer
has no reset, so an alarm reaches the port during either reset. An alarm pulse
must be at least two ``pclk`` periods wide to be seen.

Transfers around a reset
~~~~~~~~~~~~~~~~~~~~~~~~

``apb_pready`` and ``upd_ready`` are each a ready register ANDed with the
synchronized reset of the logic behind the port. Both inputs of each gate are
register outputs. ``apb_pready`` takes the APB synchronizer's last stage
ahead of its test-mode bypass, and ``upd_ready`` takes ``front_rst_n``, which
is registered from the core synchronizer at the same edge as the core logic
reset, so no path runs from ``test_mode`` to either port. Each port therefore falls at
the edge at which that reset falls, one edge before the reset clears the
register, and is low in every cycle in which its logic is in reset. A transfer
that completes at or before that edge is taken normally, and the reset then
clears its effects with the rest of the domain:

- An APB read that completes by edge 2 of ``presetn`` returns its data and
  error as usual. A write to MON_CTRL, ECC_INJECT or ALARM that completes then
  takes effect and is cleared at edge 3.
- The monitor's ``start`` and ``sel`` flops take the reset at the falling edge
  after edge 2, so a MON_CTRL write that completes at edge 2 never reaches the
  monitor. One that completes earlier can start a measurement, which ends when
  ``start`` falls with the reset.
- An ECC_INJECT write that completes by edge 2 reaches the core, and the
  reset's clear follows it from edge 3 (section Error injection under
  presetn).
- A COUNTER_CLEAR that completes by edge 2 has been taken by the core. Section
  Counter clear gives the clears of one that the reset cuts off.
- An update command taken by edge 3 of ``rst_n`` is lost with the core state.
  The last one is still in the link's pin register when the command FIFO is
  cleared at edge 4. Earlier ones are discarded from the FIFO, or were
  executed into a table and stash that the reset clears. The sender sets its
  credits to zero when ``upd_ready`` falls, so a pulse on ``upd_credit`` in the
  cycle after edge 3 is not counted.
- A descriptor taken by edge 4 of ``rst_n`` is whole. A header accepted before
  the reset whose descriptor has not been taken by then gives none.

An APB transfer that has not completed when ``apb_pready`` falls ends
unanswered if the master drops it (section APB registers). A master that holds
the transfer through ``presetn`` has it taken again as a new transfer once the
APB logic runs, as for a transfer that starts in the first ``pclk`` cycle after
``presetn`` rises (section Counter clear).

In the cycle after edge 2 of ``presetn``, the ready register of a transfer that
the reset cut off can be high behind the gate. ``apb_pslverr`` can then be high,
and ``apb_prdata`` can hold the read's data, while ``apb_pready`` is low. Edge 3
clears both. ``apb_prdata`` is not gated, because gating its 32 bits as well
would have taken 33 more spare gates at the north edge in release 2.1, and
releases 3.0, 4.0 and 5.0 keep release 2.1's ports.

Error injection under presetn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset's clear of ECC_INJECT at edge 3 reaches the core as a write does,
through the toggle that announces each new value. Edge 3 comes at most 30 ns
after ``presetn`` falls. With a late first stage the clear comes at edge 4,
which is also about 30 ns after the fall, because that outcome needs
``presetn`` to fall just before edge 1. The wire from ``presetn``'s pin to its
synchronizer and the toggle's path to the core's synchronizer add at most
450 ps, the sum of their bounds in the block's constraints. If N ``clk``
edges fit into the 30.45 ns after the fall, the core's synchronizer takes the
change at edge N + 1, the core copies the cleared value at edge N + 3, or
N + 4 when its synchronizer's first stage resolves late, and the injection
register passes it to the front at edge N + 5. N is at most 33 at 941 ps and
35 at 888 ps, so table writes injected from these edges after ``presetn``
falls are written clean, whatever ECC_INJECT held before and whether or not
``rst_n`` is asserted too:

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - table writes clean from
   * - 888 ps
     - the 40th ``clk`` edge
   * - 941 ps
     - the 38th ``clk`` edge

A write to ECC_INJECT that completed at edge 2 applies to the table writes
injected in the ``pclk`` cycle before the clear reaches the core.

Release 2.0 and earlier
~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 and earlier, ``apb_pready`` and ``upd_ready`` are the ready
registers themselves. Each register takes the synchronized reset at the same
edge as the logic behind it. At the edge where that reset falls, it still
samples the old reset and can rise or stay high, so the port shows ready for
one cycle while its logic is in reset. ``apb_pready`` falls at edge 3 of
``presetn`` and ``upd_ready`` at edge 4 of ``rst_n``, one edge later than in
release 2.1 and 3.0, and ``apb_pready`` can be high at edges 1 to 3 of
``presetn``.

A transfer that completes at that last edge is taken by logic that is already
in reset. A write to MON_CTRL, ECC_INJECT or ALARM there takes no effect, and
an update command there never reaches the FIFO. A read there returns its data,
and a COUNTER_CLEAR there has already been taken by the core.
``apb_pslverr`` falls with ``apb_pready``, ``apb_prdata`` is zero outside a
read's last cycle, and ``upd_credit`` falls with ``upd_ready``. The other edge
counts of this section and the figure for ECC_INJECT hold for these releases
too, and so does the number of clears of a held COUNTER_CLEAR where that
register exists.

Partition ports
---------------

Every partition port is a flop at the partition's pin, on both sides of each
connection. The top wires the header link straight to ``u_front`` and connects
``u_front``'s request bus to the four ways and to its own request register.

``clt_front``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and the synchronized core reset from the top, registered at the pin
   * - ``scan_en``
     - in
     - 1
     - as at the top; the partitions have no ``test_mode``, because their reset arrives from the top's synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the front's chains
   * - ``hdr_valid``, ``hdr_data``, ``hdr_meta``, ``hdr_ready``
     - in, out
     - as at the top
     - header link
   * - ``inj_valid``
     - in
     - 1
     - a write from the engine takes the next slot
   * - ``inj_op``
     - in
     - 3
     - request opcode of the write (below)
   * - ``inj_loc``
     - in
     - 5
     - table location or stash index
   * - ``inj_word``
     - in
     - 124
     - codeword to write; its key field is hashed
   * - ``inj_flip``
     - in
     - 16
     - ECC_INJECT's positions for a table write of an entry, zero otherwise; the front flips them after hashing
   * - ``credit_return``
     - in
     - 1
     - one result slot freed
   * - ``init_done``
     - in
     - 1
     - all four ways have cleared their SRAMs
   * - ``req_op``
     - out
     - 3
     - request opcode
   * - ``req_loc``
     - out
     - 5
     - location of a write
   * - ``req_bucket``
     - out
     - 36
     - bucket of way N in bits 9N + 8 to 9N
   * - ``req_word``
     - out
     - 124
     - codeword of a write, or the key in bits 111:48 for a lookup
   * - ``req_meta``
     - out
     - 64
     - metadata of a lookup
   * - ``req_parse_error``
     - out
     - 1
     - the lookup's header could not be parsed

Request opcodes: 0 idle, 1 lookup, 2 table write, 3 table clear, 4 stash write,
5 stash clear. For a table clear, ``req_word`` carries zeros in all but the key
field, and the way writes an all-zero word.

``inj_valid`` may be high in any cycle; the front gives each write the slot after
it arrives at the front's pin register and holds ``hdr_ready`` low for that slot.
The top drives ``inj_valid`` only after ``init_done``.

``clt_way``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - as for the front
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - the way's chains
   * - ``way_index``
     - in
     - 2
     - the way's number, tied at the top
   * - ``req_op``, ``req_loc``, ``req_word``
     - in
     - 3, 5, 124
     - the front's request bus
   * - ``req_bucket``
     - in
     - 9
     - this way's bucket
   * - ``lkp_entry``
     - out
     - 116
     - corrected entry of the chosen slot, zero on a miss
   * - ``lkp_hit``
     - out
     - 1
     - a slot hit
   * - ``lkp_slot``
     - out
     - 1
     - the slot that hit
   * - ``lkp_corrected``
     - out
     - 1
     - either word read had a corrected error
   * - ``lkp_uncorrectable``
     - out
     - 1
     - either word read was uncorrectable
   * - ``init_done``
     - out
     - 1
     - the way has cleared its SRAMs since the last reset

A way drops every request that reaches it before its ``init_done`` is high: a
write is lost and a lookup misses. The top never sends one, because the update
engine and ``hdr_ready`` both wait for the four ways.

The way writes when ``req_op`` is 2 or 3 and ``req_loc[2:1]`` equals
``way_index``, into the SRAM of slot ``req_loc[0]`` of bank ``req_bucket[8]`` at
row ``req_bucket[7:0]``. On a lookup it reads both slots of the bucket. Its
result leaves on ``lkp_*`` four cycles after the request reaches its pins; the
outputs in other cycles carry no meaning to the top, which times them by its own
pipeline.

Monitor
-------

The process monitor ``procmon`` (instance ``u_procmon``) is a black box on its
own 0.7 V supply ``VDDA``, with ground ``VSS`` shared. It is clocked by
``pclk``.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - timing
   * - ``clk``
     - in
     - 1
     - ``pclk``
   * - ``start``
     - in
     - 1
     - setup 1.5 ns and hold 0.3 ns to the rising edge
   * - ``sel``
     - in
     - 3
     - setup 1.5 ns and hold 0.3 ns to the rising edge
   * - ``code``
     - out
     - 12
     - valid 3.0 ns after the rising edge, may change from 0 ns
   * - ``done``
     - out
     - 1
     - valid 3.0 ns after the rising edge, may change from 0 ns
   * - ``alarm``
     - out
     - 1
     - asynchronous

A conversion starts at the first rising edge at which ``start`` is high after it
was low. ``done`` rises when ``code`` holds the result for ``sel`` and stays high
until ``start`` is low again.
