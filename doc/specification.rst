Specification
=============

The adapter is a four-port RDMA responder for a network memory node. Remote
nodes write and read regions of the 192 MB board SDRAM that the host has
pinned, and the adapter answers with acknowledgments and read responses and
posts completions to the host. It never initiates a request. The host owns the
SDRAM, the region table in it and every queue pair, and it reaches the adapter
through the registers and queues of *Interface*. The device is an
LFE5U-85F-8 in CABGA756, and pins, clocks and I/O timing are given in *Pins,
clocks and interface budgets*.

.. list-table::
   :header-rows: 1
   :widths: 26 8 18 48

   * - Unit
     - Count
     - Clock
     - Function
   * - RGMII MAC
     - 4
     - ``rx_clk[p]``, ``clk_tx``
     - preamble, FCS and trailer CRC, receive and transmit frame FIFOs,
       statistics
   * - UDP/IPv4 and CRC32
     - 4
     - ``clk_core``
     - header check and build
   * - Transport engine
     - 4
     - ``clk_core``
     - queue-pair contexts, PSN order, duplicates, NAKs, acknowledgments
   * - Translation directory
     - 1
     - ``clk_core``
     - 1,024 slots of 16 pages, use counts, invalidation
   * - Walker
     - 1
     - ``clk_core``
     - region table walks, descriptor cache, refetch
   * - DMA mover
     - 4
     - ``clk_core``
     - write staging, read slots, byte alignment, 64-byte chunks
   * - SDR SDRAM controller
     - 3
     - ``clk_sdram``
     - one 32-bit channel each, bank scheduler, refresh
   * - Host port and queues
     - 1
     - ``host_clk``, ``clk_core``
     - bus interface, registers, command, completion and event queues

A received frame is checked against its FCS and its trailer CRC in the PHY's
clock domain, byte by byte, and written into the receive FIFO as 64-bit words
with the two results on the last word. In the core domain the parser checks
the headers and hands the transport header to the transport engine, while a
write's payload streams into a 1 KB staging slot.
The transport engine reads the queue-pair context, classifies the PSN and asks
the directory to prefetch the translation, so that a miss and its table walk
overlap the payload. At the end of the frame the trailer CRC decides. A good
request is committed to its port's issue order, and a bad frame changes
nothing.

At the head of the issue order the request takes its use count with a
LOOKUP, and the mover cuts it into 64-byte chunks for the three SDRAM
channels. A write completes when every chunk has been written, and a read when
every chunk has arrived in its read slot. The use count is then released, and
the frame builder sends the read response or the acknowledgment.

Wire format
-----------

Every multi-byte header field is sent most significant byte first. A frame
has no VLAN tag and no IPv4 options.

.. list-table:: Frame layout
   :header-rows: 1
   :widths: 14 10 76

   * - Offset
     - Bytes
     - Field
   * - 0
     - 6
     - destination MAC
   * - 6
     - 6
     - source MAC
   * - 12
     - 2
     - EtherType 0x0800
   * - 14
     - 20
     - IPv4 header
   * - 34
     - 8
     - UDP header
   * - 42
     - 30
     - transport header
   * - 72
     - 24
     - read extension, present only when flag READ_EXT is set
   * - 72 or 96
     - 0 to 1,024
     - payload
   * - then
     - 4
     - trailer CRC32
   * - then
     - 4
     - Ethernet FCS over bytes 0 to the end of the trailer

The trailer CRC covers the transport header, the read extension and the
payload. It is the CRC32 of IEEE 802.3 (reflected, initial value 0xFFFFFFFF,
final complement) and is sent least significant byte first, exactly like the
FCS. The transport header is 30 bytes long so that the payload starts on a
64-bit word of the core stream. The MAC computes the trailer CRC byte by byte
from frame byte 42, next to the FCS: on receive it checks the residue and marks
the last word, and on transmit it fills the four trailer bytes, which the frame
builder sends as zero.

.. list-table:: IPv4 and UDP fields
   :header-rows: 1
   :widths: 28 36 36

   * - Field
     - Sent
     - Checked on receive
   * - version and IHL
     - 0x45
     - must be 0x45
   * - DSCP and ECN
     - 0
     - ignored
   * - total length
     - 20 + 8 + 30 + extension + payload + 4
     - must match the frame
   * - identification
     - 0
     - ignored
   * - flags and fragment offset
     - 0x4000 (DF)
     - MF and the offset must be 0
   * - TTL
     - 64
     - ignored
   * - protocol
     - 17
     - must be 17
   * - header checksum
     - computed
     - must be correct
   * - source address
     - PORT\ *p* IPV4
     - ignored
   * - destination address
     - remote IPv4 of the queue pair
     - must equal PORT\ *p* IPV4
   * - UDP source port
     - UDP_PORT
     - ignored
   * - UDP destination port
     - remote UDP port of the queue pair
     - must equal UDP_PORT
   * - UDP length
     - total length − 20
     - must equal total length − 20
   * - UDP checksum
     - 0
     - ignored

The destination MAC must equal the port's own address and the EtherType must
be 0x0800. A frame that fails any of these checks, or whose length from
destination MAC to FCS is outside 80 to 1,128 bytes, is dropped and counted,
and no response is sent.

Transport header
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 60

   * - Offset
     - Bytes
     - Field
     - Use
   * - 0
     - 1
     - opcode
     - see the opcode table
   * - 1
     - 1
     - flags
     - bit 0 ACK_REQ, bit 1 READ_EXT, bits 7:2 sent as 0 and ignored
   * - 2
     - 3
     - destination QP
     - bits 23:10 zero, bits 9:8 port, bits 7:0 queue pair of the port
   * - 5
     - 3
     - PSN
     - per queue pair, modulo 2\ :sup:`24`
   * - 8
     - 4
     - key
     - bits 31:20 region index, bits 19:0 key tag
   * - 12
     - 8
     - address
     - byte offset in the region, bits 63:28 zero
   * - 20
     - 2
     - length
     - 1 to 1,024 in a request, payload length in a READ_RESPONSE
   * - 22
     - 4
     - syndrome and acknowledged PSN
     - bits 31:24 syndrome, bits 23:0 acknowledged PSN, zero in a request
       and ignored on receive
   * - 26
     - 4
     - immediate
     - WRITE_NOTIFY only, zero otherwise

A frame whose destination QP has bits 23:10 set, or whose port field is not
the receiving port, is dropped and counted, because no context exists to
address a NAK.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 22 16 52

   * - Code
     - Name
     - Direction
     - Payload
   * - 0x01
     - WRITE
     - request
     - *length* bytes, may carry a read extension
   * - 0x02
     - WRITE_NOTIFY
     - request
     - as WRITE, and posts a completion to the host
   * - 0x03
     - READ_REQUEST
     - request
     - none
   * - 0x04
     - READ_RESPONSE
     - response
     - the *length* bytes read
   * - 0x05
     - ACK
     - response
     - none
   * - 0x06
     - NAK
     - response
     - none
   * - 0x07
     - CMP_SWAP
     - request
     - field image only
   * - 0x08
     - FETCH_ADD
     - request
     - field image only
   * - 0x09
     - ATOMIC_ACK
     - response
     - field image only

Read extension
~~~~~~~~~~~~~~

A WRITE or WRITE_NOTIFY can carry one read request for the next PSN in a
24-byte extension. The read's PSN is the header PSN + 1 modulo 2\ :sup:`24`,
and the write's payload then starts at byte 96.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 1
     - opcode, 0x03
   * - 1
     - 1
     - flags, 0
   * - 2
     - 2
     - zero
   * - 4
     - 4
     - key
   * - 8
     - 8
     - address
   * - 16
     - 2
     - length
   * - 18
     - 6
     - zero

Responses
~~~~~~~~~

A response is addressed from the queue-pair context. The destination MAC,
IPv4 address and UDP port are the remote ones, the destination QP field holds
the remote QP number, and the source fields are the port's own. Flags, key
and address are zero.

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 40

   * - Response
     - PSN field
     - Length
     - Syndrome
   * - READ_RESPONSE
     - PSN of the read
     - bytes read
     - 0x00
   * - ACK
     - the acknowledged PSN
     - 0
     - 0x00
   * - NAK
     - PSN that failed, or the expected PSN for a sequence NAK
     - 0
     - the NAK code

Every response carries the cumulative acknowledged PSN of its queue pair in
bits 23:0 of the syndrome word. Every request up to and including that PSN
has completed in memory (a write) or has been answered (a read).

.. list-table:: Syndromes
   :header-rows: 1
   :widths: 10 26 64

   * - Code
     - Meaning
     - Causes
   * - 0x00
     - ACK
     - normal response
   * - 0x01
     - PSN sequence error
     - PSN ahead of the expected PSN
   * - 0x02
     - invalid request
     - unknown or response opcode, READ_EXT on a READ_REQUEST that carries
       the 24 extension bytes (without them the frame fails the length check
       and is dropped), extension opcode not 0x03, length 0 or above 1,024, payload length not equal to
       the length field, address bits 63:28 set, request crossing a 4 KB
       page, read beyond the read credit
   * - 0x03
     - remote access error
     - region not valid, key tag, protection domain or right not matching,
       access beyond the region end, page not mapped
   * - 0x04
     - remote operational error
     - SDRAM channel error. A port loss reports the same code in its error
       events but sends no NAK.

Rates
-----

A full frame occupies 8 + 72 + 1,024 + 4 + 4 + 12 = 1,124 byte times of wire,
counting preamble and inter-frame gap. A port therefore carries 111,210 full
frames/s, which is 911 Mb/s of payload in one direction, and four ports carry
3.64 Gb/s when the traffic is all writes or all reads.

A mix of writes and reads puts both the write payloads and the read requests
on the receive wire. With the read extension a write and a read take
1,124 + 24 = 1,148 byte times of receive wire and 1,124 of transmit wire. An
even mix then carries 108,885 pairs/s, 892 Mb/s each way per port and
3.57 Gb/s each way over four ports, with the receive wire full and the
transmit wire 97.9% busy. The READ_RESPONSE carries the write's
acknowledgment, so no ACK frame is needed.

A separate READ_REQUEST frame takes 8 + 72 + 4 + 4 + 12 = 100 byte times. An
even mix with separate requests would take 1,224 byte times of receive wire
a pair, which is 102,124 pairs/s, 837 Mb/s each way per port and 3.35 Gb/s
each way over four ports.

The rate target asks for line rate on every port in any mix of writes and
reads, and puts that at about 3.65 Gb/s each way over four ports. The two
figures contradict each other for an even mix, because no frame format can
carry 911 Mb/s of payload in both directions while the read requests share
the receive wire. The external figure, line rate on every port, is kept, and
the arithmetic above is the record. The target is line rate with no drop on
the busier wire of every port for every mix, which gives 3.64 Gb/s each way
for all writes or all reads and 3.57 Gb/s each way for an even mix.

Inside the core every port has its own 64-bit path at 93.75 MHz (6 Gb/s),
and each channel's core side carries 6 Gb/s against the channel's 4 Gb/s.

Queue pairs
-----------

Each port has 256 queue pairs, 1,024 in all, and a request names its queue
pair by the destination QP field. The QP index used by the host is
*port* × 256 + *qp*. A context holds the host's fields (state, read credit,
protection domain, expected PSN, remote QP number, remote IPv4 address,
remote MAC address and remote UDP port) and the engine's own fields
(acknowledged PSN, outstanding reads, the sequence-NAK flag, the PSN of a
failed request and the acknowledgment coalescing state).

States
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Requests
   * - RESET
     - dropped and counted, no response
   * - READY
     - executed
   * - ERROR
     - dropped and counted, no response

.. list-table:: Transitions
   :header-rows: 1
   :widths: 16 16 68

   * - From
     - To
     - Cause
   * - any
     - any
     - QP_WRITE with that state
   * - READY
     - ERROR
     - NAK 0x02, 0x03 or 0x04, or a port-loss sequence
   * - any
     - RESET
     - core reset (context sweep)

A move to ERROR posts one queue-pair error event with the NAK code (0x04 for
a port loss). A sequence NAK leaves the state unchanged. QP_WRITE sets the
acknowledged PSN to the expected PSN − 1, clears the sequence-NAK flag and
the coalescing state, and keeps the count of outstanding reads.

Request processing
~~~~~~~~~~~~~~~~~~

A frame that has passed the header checks and the trailer CRC is handled in
this order:

1. A queue pair in RESET or ERROR drops it.
2. The PSN is classified as in order, duplicate or ahead.
3. A request in order, or a duplicate READ, is checked for the causes of
   NAK 0x02. A failure queues the NAK with the request's PSN in the issue
   order. Requests committed before it still run, and the queue pair moves
   to ERROR when the NAK reaches the head of the issue order.
4. The request is committed. The expected PSN advances past it, a write keeps
   its staging slot, and a read takes a read slot.

With a read extension the write is judged first. If the write fails, the
whole frame fails. If only the read fails, the write is committed and the NAK
carries the read's PSN. A fault in the extension's own fields (opcode not
0x03, address bits 63:28 set, length 0 or above 1,024) is the read's.

A committed request that reaches the head of its port's issue order while
its queue pair is not READY is discarded without memory access or response.
Otherwise its LOOKUP grants the access, denies it with NAK 0x03 (the queue
pair moves to ERROR), or misses and waits for a walk. A channel error on any
chunk turns the response into NAK 0x04 once every chunk of the request has
returned, and the queue pair moves to ERROR.

A WRITE_NOTIFY is accepted only while the completion queue has room, and
its completion is posted when the write completes, before any frame
acknowledging it is built. When the queue has no room, the frame is dropped
and counted as if it had been lost on the wire, and the requester's
retransmission recovers it.

PSN rules
~~~~~~~~~

Let *d* = (PSN − expected PSN) modulo 2\ :sup:`24`.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - *d*
     - Class
     - Action
   * - 0
     - in order
     - executed, the expected PSN advances
   * - 1 to 2\ :sup:`23` − 1
     - ahead
     - one sequence NAK, then dropped and counted until the expected PSN
       arrives
   * - 2\ :sup:`23` to 2\ :sup:`24` − 1
     - duplicate
     - a WRITE is acknowledged again and never executed, a READ is executed
       again

The sequence-NAK flag is set when the NAK is queued and cleared when a request
with the expected PSN is committed. A duplicate WRITE gets an ACK once the
acknowledged PSN covers its PSN, which is at once when it is already covered.
A duplicate READ takes a read slot, is checked against the read credit,
performs its own LOOKUP and returns the current memory contents. A duplicate
WRITE_NOTIFY posts no completion. In a frame with a read extension the write
and the read are classified one after the other. This holds for a duplicate
WRITE too, so its read is executed again as a duplicate READ, or in order when
its PSN is the expected PSN. The duplicate window is half
the PSN space, so a requester must keep fewer than 2\ :sup:`23` requests
unacknowledged.

Reads
~~~~~

Each port holds at most 4 outstanding reads, one per 1 KB read slot. A read
is outstanding from its commit until its READ_RESPONSE has been copied into
the transmit FIFO. You give each queue pair a read credit of 0 to 4 in its
context and must keep the sum of the credits of a port at 4 or less. A
read that finds its queue pair's outstanding reads equal to the credit, or
no free read slot, gets NAK 0x02 and the queue pair moves to ERROR. The
second case arises only when the sum rule is broken.

A read slot is reserved at commit, so a read never waits for one and its
chunks issue in commit order. The READ_RESPONSE frames of a port leave in
commit order.

Acknowledgment
~~~~~~~~~~~~~~

The acknowledged PSN advances in PSN order. It passes a write when the write
and every older request of its queue pair have completed, and a read when its
READ_RESPONSE is built. It never passes a request that failed.

An ACK frame is queued for a queue pair when, since its acknowledged PSN was
last carried by a frame, one of these has happened:

- the acknowledged PSN has passed a request with ACK_REQ set, or the PSN of a
  duplicate WRITE,
- it has passed 16 requests,
- 2 µs (188 core cycles) have passed since it first advanced.

No ACK is queued by the batch or timer rules while the queue pair has a
read outstanding, because its READ_RESPONSE will carry the acknowledgment.
Each port holds one pending acknowledgment. When a write of another queue
pair completes, the pending one is sent at once, even with a read
outstanding. The timer case queues the ACK no earlier than 2 µs and no
later than 3 µs after the first advance.

Requester rules
~~~~~~~~~~~~~~~

The responder relies on three rules that the requester must keep, and the
testbench requester keeps and checks them:

- A request never crosses a 4 KB page of its region. The requester splits at
  page boundaries.
- A requester never sends a write that overlaps an unanswered read of the
  same queue pair before that read's response has arrived. Otherwise a
  retried read, executed again as a duplicate, would return the younger
  write's data.
- A requester keeps its outstanding reads within the queue pair's read
  credit.

Regions
-------

You describe each region by a descriptor in the region table, which starts
at REGION_TABLE_BASE and holds 4,096 descriptors of 16 bytes. Words
are 32-bit little-endian, and the descriptor of region *r* is at
REGION_TABLE_BASE + 16\ *r*.

.. list-table:: Region descriptor
   :header-rows: 1
   :widths: 10 12 78

   * - Word
     - Bits
     - Field
   * - 0
     - 31
     - valid
   * - 0
     - 30:28
     - rights, bit 28 remote read, bit 29 remote write, bit 30 remote atomic
   * - 0
     - 27:20
     - protection domain
   * - 0
     - 19:0
     - key tag
   * - 1
     - 27:0
     - region length in bytes, 0 for an empty region
   * - 2
     - 27:6
     - page-list base, a 64-byte aligned byte address
   * - 3
     - 
     - zero

.. list-table:: Page-list entry, at page-list base + 4\ *p* for page *p*
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - valid
   * - 15:0
     - frame number, SDRAM byte address bits 27:12 (49,152 and above are
       invalid)

Sixteen entries form one 64-byte block, which is one page group of 64 KB. A
request with offset *o* and length *n* uses page *o* >> 12 and page group
*o* >> 16, and its SDRAM address is frame × 4,096 + (*o* mod 4,096).

A request is granted only when every check below passes, and otherwise gets
NAK 0x03.

.. list-table:: Access checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - region
     - the descriptor is valid
   * - key
     - the key tag equals the request's key bits 19:0
   * - protection domain
     - the descriptor's domain equals the queue pair's
   * - right
     - remote write for WRITE and WRITE_NOTIFY, remote read for READ_REQUEST
   * - bounds
     - *o* + *n* ≤ region length
   * - page
     - the page's entry is valid with a frame below 49,152

The page-crossing rule, (*o* mod 4,096) + *n* ≤ 4,096, is checked at commit
and fails with NAK 0x02.

Translation directory
---------------------

The directory caches translations of page groups. It is 4-way set associative
with 256 sets, and each of its 1,024 slots holds one page group of 16 pages,
so it covers 16,384 pages (64 MB), a third of the SDRAM.

For region *r* and group *g* (offset bits 27:16) the set index is
*g*\ [7:0] xor *r*\ [7:0], and the stored tag is *r*\ [11:0] followed by
*g*\ [11:8]. The xor spreads the first groups of different regions over
different sets.

Slot metadata
~~~~~~~~~~~~~

The metadata of a set is one 396-bit word, 99 bits a way, held in 11 EBR of
512 × 36 (256 rows used) and read whole in one cycle. Way *w* occupies bits
99\ *w* + 98 to 99\ *w*.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 58

   * - Bits
     - Width
     - Field
     - Content
   * - 0
     - 1
     - way valid
     - the way holds a page group
   * - 16:1
     - 16
     - tag
     - region index in 16:5, group bits 11:8 in 4:1
   * - 36:17
     - 20
     - key tag
     - copied from the descriptor at fill
   * - 39:37
     - 3
     - rights
     - copied at fill, bit 37 read, 38 write, 39 atomic
   * - 47:40
     - 8
     - protection domain
     - copied at fill
   * - 63:48
     - 16
     - bitmap
     - bit *i* set when page *i* of the group is mapped
   * - 67:64
     - 4
     - generation
     - advanced by each invalidation that touches the slot
   * - 74:68
     - 7
     - count 0
     - use count of the even generation
   * - 81:75
     - 7
     - count 1
     - use count of the odd generation
   * - 82
     - 1
     - invalidation pending
     - the closed generation still has uses
   * - 98:83
     - 16
     - end
     - last page (bits 15:12) and last byte (bits 11:0) of the region in the
       group, 0xFFFF when the region reaches the group's end

The 99 bits are 1 + 16 + 20 + 3 + 8 + 16 + 4 + 7 + 7 + 1 + 16. At most 32
transfers hold use counts at once (8 a port), so a 7-bit count never
overflows. This holds also when a FILL adds the counts of several waiting
LOOKUPs in one operation, because each of them is a request that already has
its staging or read slot and is one of the 8 of its port.

A LOOKUP grants an access of *n* bytes at offset *o* only when bits 15:0 of
*o* + *n* − 1 are at most the end field. A request never crosses a page, so
this compare checks the region end inside its last page.

A page's bit is set at fill when its entry is valid, its frame is below
49,152 and the page starts below the region length. The end field is the low
16 bits of (region length − 1) when the region ends inside the group.

Frame store
~~~~~~~~~~~

The frame store holds 16,384 frame numbers of 16 data and 6 check bits. It
is 20 EBR in four banks of 88 bits (1,024 × 18 each), one 352-bit row per slot
(row = set × 4 + way), with
page *i* in bits 22\ *i* + 21 to 22\ *i*. A fill writes all 16 frames of a
slot in one cycle.

.. list-table:: Frame word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 15:0
     - frame number, data bits *d*\ 0 to *d*\ 15
   * - 20:16
     - Hamming check bits *c*\ 0 to *c*\ 4
   * - 21
     - parity over bits 20:0

The data bits take Hamming positions 3, 5, 6, 7, 9 to 15 and 17 to 21 in
ascending order. Check bit *c*\ *i* is the xor of the data bits whose
position has bit *i* set. On a read the syndrome is the xor of the stored and
recomputed check bits. A set parity bit with a syndrome naming a check bit,
a data position or 0 is a single error and is corrected. A clear parity bit
with a non-zero syndrome, or a set parity bit with a syndrome above 21, is a
double error. An all-zero word is a valid code word.

A single error found by a LOOKUP or SCRUB is corrected, written back and
reported by event 0x05. A double error clears the page's bit, requests a
refetch and is reported by event 0x06, and a LOOKUP that meets it treats the
page as a miss.

Sequencer
~~~~~~~~~

Every directory operation passes through one sequencer, which runs one
operation at a time in five core cycles:

1. Select takes the requester chosen in round-robin order and issues the
   metadata read of its set.
2. Read registers the tag matches, the access checks, the victim and the
   invalidation coverage.
3. Compare reads the frame-store row of the hit way.
4. Modify computes the counts, bits and frames.
5. Write stores the metadata, in 9-bit lanes so that only changed fields are
   written, and where changed the frame-store row, and checks the frame word.
   A correction is written in the cycle after.

No operation overlaps another, so the loop has no bypass. The capacity is
93.75 M / 5 = 18.75 M operations/s. The requesters are the four ports, the
walker, the invalidation engine and the scrubber, and a port offers RELEASE
ahead of LOOKUP and LOOKUP ahead of PREFETCH. The choice is made from
requests three cycles old, which is safe because a requester only withdraws
by being served. An operation therefore waits at most six others and the
choice delay (33 cycles).

Each request costs three operations (PREFETCH, LOOKUP, RELEASE). At full
frames the four ports make 889,680 requests/s, and with 593,120 fills/s this
is 3.26 M operations/s, 17% of the capacity. With 64-byte payloads and every
WRITE carrying a read, a port receives 664,894 pairs/s, and four ports need
16.0 M operations/s (85%) before walks. The rate target applies only to
1,024-byte payloads.

.. list-table:: Operations
   :header-rows: 1
   :widths: 14 14 72

   * - Operation
     - From
     - Effect
   * - PREFETCH
     - transport, at header time
     - Checks the translation and starts a walk on a miss or a clear bit.
       Takes no use count and writes nothing.
   * - LOOKUP
     - transport, at the head of the issue order
     - On a hit with the page's bit set and every check passing, increments
       the count of the current generation and returns the corrected frame,
       the slot and the generation parity. A failing check returns a denial. A miss
       or a clear bit starts a walk, or joins one, and takes no count. The
       request then waits for the walk's answer. A hit on a way reserved for
       a kept fill takes no count, and the request runs again.
   * - RELEASE
     - mover, transport
     - Decrements the count of the given slot and generation parity. When a
       closed generation's count reaches zero, clears invalidation pending
       and reports the way to the invalidation engine. When both counts of
       the way are then zero, reports the set to the walker.
   * - FILL
     - walker
     - Writes tag, key tag, rights, domain, bitmap, end and frames into the
       victim way, increments the count of the way's current generation once
       for each LOOKUP waiting on the walk, and answers each of them with its
       frame, the slot and the generation parity. A stale walk's fill is
       dropped whole and takes no count. A fill that finds no way is kept, and
       the oldest kept fill of the set reserves a way.
   * - INVALIDATE
     - host port
     - The first operation marks walks stale and drops the region's cached
       descriptor. Each further one clears the covered bits of one set.
   * - SCRUB
     - scrubber
     - Checks one frame word and writes back a correction.

A RELEASE carries the slot and the generation parity that its LOOKUP
returned. The scrubber asks for one SCRUB every 1,024 core cycles,
visiting the 16,384 frames in 179 ms. A SCRUB of a page whose bit is clear
changes nothing.

Walks
~~~~~

The walker keeps a table of 8 walks, each holding its page group, a stale
flag, a no-caching flag and room for one fill. A request that misses joins the
walk of its page group while that walk is still reading the descriptor or the
page list and is not stale. Otherwise, once the walk has checked its waiters,
has offered its fill or is stale, the request starts a walk of its own for the
same group. A PREFETCH or a refetch starts a walk only while at least 5
entries are free, so 4 stay free for the heads of the four issue orders. A
refetch that cannot start is dropped, and the next LOOKUP of the page walks.

A walk takes the region's descriptor from the descriptor cache or reads it
from SDRAM, then reads the group's 64-byte page-list block at page-list base
+ 64\ *g* unless the group lies beyond the region length, and then offers
the FILL. When the page list has been read, the walker checks every waiting
LOOKUP against the descriptor and the list as a LOOKUP checks a slot (key
tag, domain, rights, region end and the page's bit). A LOOKUP that fails is
answered *denied* (NAK 0x03) at once and leaves the walk. Because no request
joins a walk after this check, every LOOKUP that the FILL answers has passed
it, and a LOOKUP that arrives later is checked by its own walk or by the slot
it hits. A walk that ends with an SDRAM channel error answers its waiters
*error* (NAK 0x04). A walk that finds no page of the group mapped offers no
fill, so every waiter of it has been denied.

The LOOKUPs that pass are answered by the FILL itself. In the same sequencer
operation that places the group, the FILL takes one count of the way's
current generation for each of them and returns the frame of its page, the
slot and the generation parity, exactly as a hit would. The transport cannot
tell such an answer from a hit, and from then on it owns the count. Because
the way holds these counts from the cycle the group is written, no later fill
can evict it before the woken requests have released them. The answers to all
waiters leave in the same cycle, one on each port's response. A waiter that
has not yet parked when the FILL runs takes no count and is answered *done*
when the walk ends. This cannot occur with the present timing, because a
LOOKUP joins only while the page list is being read and parks within 5
cycles of its miss.

A stale walk's fill is dropped whole and takes no count, and the walk answers
its waiters *done*. A request answered *done* runs its LOOKUP again and walks
again if it misses. A PREFETCH never waits, so it gets no answer from the
walk.

The descriptor cache has 512 entries, indexed by region bits 8:0 and tagged
with bits 11:9. A walk writes its descriptor into the cache at its end only
when it read the descriptor from SDRAM, is not stale, has no no-caching flag
and met no channel error in any of its reads. A walk whose page-list read
fails therefore caches nothing, even though its descriptor arrived intact.

The victim of a fill is chosen in this order:

1. the way that already holds the tag, whose counts and generation are kept,
2. the lowest-numbered way that is not valid,
3. a way with both counts zero and no invalidation pending, the first such
   way at or after a 2-bit pointer shared by all sets. The pointer moves past
   the chosen way on each such fill.

A way reserved for a kept fill (see Wait of a LOOKUP) is left out for every
other fill, even one whose tag it holds, and such a fill is then kept. A way
that is not valid always has both counts zero and no invalidation
pending, so rule 2 needs no count check. Only the sweep after a reset
clears the valid bit, and it clears the whole way. An invalidation clears
bits and advances the generation but leaves the way valid.

The stale flag is sampled in the FILL operation itself, not when the walker
offers the fill. An invalidation whose first operation runs between the offer
and the FILL therefore drops the fill.

When no way qualifies, the walker keeps the fill in its entry if a LOOKUP
still waits on it. A fill without a waiter (from a PREFETCH, a refetch, or a
walk whose waiters were all denied) is dropped instead, and its entry is
freed. A kept fill is offered again each time a RELEASE takes the last count
of a way in its set, which includes the RELEASE that drains a pending
invalidation, and each time an older kept fill of the set ends. Other
RELEASEs cannot make a way replaceable, so they cost no FILL operation. A
kept fill whose offer is out when such an event comes is offered again as
soon as its FILL keeps it. An invalidation that marks a kept fill stale ends
its walk at once, and the waiters are answered *done* and walk again. A kept
fill whose last waiter's port is lost is dropped. The waiting LOOKUP holds
meanwhile and takes its count only when the fill is placed. Every kept fill
has a waiter, and a port waits on one walk at most, so at most 4 fills are
kept at any time.

Wait of a LOOKUP
~~~~~~~~~~~~~~~~

A LOOKUP that misses is answered by the FILL of the walk that it waits on,
unless that walk is stale. Let *T*\ :sub:`walk` be the time from the miss
to the walk's first offer of its fill. The fill is placed by that offer's
FILL operation when a way of the set is replaceable in that operation. The
FILL waits at most 33 cycles for the sequencer like every operation and takes
5, and the answer leaves one cycle later. The LOOKUP is then answered within

   *T*\ :sub:`walk` + 39 core cycles

of its miss, however many other fills the set receives meanwhile. Without the
FILL's answer the woken LOOKUP would have to be chosen again, up to 38 cycles
in which another fill could evict the group, and two ports on one set could
repeat this without a bound.

The walker offers one fill at a time and takes the walk entries in turn,
starting after the one it offered last, so *T*\ :sub:`walk` contains the
offers made ahead of this one. Each of them delays the offer by at most 48
cycles (9 to load its frames, 33 to be chosen, 5 for the FILL and 1 to pick
the next fill). With *q* offers ahead this adds up to 48\ *q* cycles to the
walk's own reads. Every other entry is offered at most once ahead of this
one, however often its own fill is offered again, so *q* is at most 7.

The way that was replaceable when the walk offered its fill can be taken
before the FILL runs, by a LOOKUP hit on it, by another FILL of the set or by
an invalidation that leaves it pending. The fill is then kept, and the LOOKUP
waits until a way of the set is freed.

Without more, a kept fill could wait as long as LOOKUP hits keep a count on
every way of its set, which overlapping transfers of three ports can do
without end. The oldest kept fill of a set therefore reserves a way of the
set in the FILL operation that first keeps it, unless the set has a reserved
way already. Kept fills are aged from their first keep, and the reserved way
is the one at the shared victim pointer. While the reservation stands:

- A LOOKUP that hits the reserved way and passes every check takes no count.
  Its request runs again in the sequencer until the reservation ends, and
  then misses and walks once the kept fill has replaced the group. A LOOKUP
  that fails a check is denied, and one that misses walks, as before.
- No other fill may use the reserved way, as stated for the victim order.
- The kept fill takes the reserved way or any other way that qualifies.

The reservation ends in the FILL operation that places or drops the kept
fill, or when its walk ends otherwise (it turns stale, or its last waiter's
port is lost). The other kept fills of the set are then offered again, and
the oldest of them reserves a way in its turn.

The counts of the reserved way therefore only fall. Each of them was taken
before the reservation, so the way is replaceable once each has been held
for at most *H*, the longest time that a transfer holds a count. An
invalidation of the way's group leaves it pending only while the closed
generation has counts, which are among these. The RELEASE that takes the
last count offers the kept fills of the set again, and the fill is placed
within 8 offers (7 ahead of it and its own) of 48 cycles.

*H* runs from the LOOKUP operation that takes the count to the RELEASE
operation that returns it. The transport releases in retire order, so a
count also waits for the responses ahead of its request.

.. list-table:: Longest hold of a use count under full load
   :header-rows: 1
   :widths: 46 14 40

   * - Step
     - Core cycles
     - Basis
   * - answer to the mover's credit
     - 282
     - the generator issues the transfer ahead, up to 3 µs
   * - chunk issue of the 1 KB transfer
     - 282
     - up to 3 µs
   * - last chunk in its channel
     - 255
     - 16 chunks of 160 ns ahead of it, and its own
   * - response to the mover
     - 20
     - header and 8 data beats of a read
   * - retire order
     - 3,672
     - 4 response frames (8.99 µs each) and 4 ACK frames (0.8 µs) ahead
   * - RELEASE operation
     - 38
     - 33 to be chosen and 5 to run
   * - total, read or write
     - 4,549
     - 48.5 µs

In the field image an atomic holds its count across a locked read and an
unlocking write. After the credit (282) it waits for every earlier chunk of
its port to be answered (275), issues the locked read (282), holds the lock
until the unlocking write is served (319, the 3.4 µs of the lock under full
load) and gets the write's response (4), and then retires and releases as
above (3,710). That is 4,872 cycles (52.0 µs), and *H* = 4,872 cycles covers
both images.

A LOOKUP that waits on the oldest kept fill of its set is answered within

   *T*\ :sub:`walk` + *H* + 430 core cycles

of its miss: 39 to the FILL that keeps the fill and reserves the way, *H* to
the last RELEASE on the way, 3 for the offer engine to see it and 8 × 48 to
the answer. Each older kept fill of the same set adds *H* + 780, its own
drain and up to 8 offers before this fill reserves the way after it, and at
most 3 are older, one for each other port. A walk reads its descriptor and its
page list (2.9 µs each) and may have 7 offers ahead, so *T*\ :sub:`walk` is
at most 920 cycles, and the oldest kept fill's LOOKUP is answered within
6,222 cycles (66.4 µs) of its miss at full load in either image. A LOOKUP
that hits the reserved way waits for the same drain and then walks. The
answer is a hit with a count, as for any FILL.

Note that a wait this long exceeds the 60 µs of writes that the receive
FIFO and the staging slots hold behind the head of the issue order, so the
port can drop frames (RX_OVERRUNS) while it waits, and the requester
retransmits them.

A lost port's waiting LOOKUP does not wait for its fill. The directory has a
port-loss input (``port_lost``, one bit a port) driven by the signal that
starts the transport's loss sequence, and it holds each bit until the port's
request has been answered. A LOOKUP of a lost port that waits on a walk is
answered *lost* (DIR_LOST) within 8 cycles, takes no count, and leaves every
walk, whose fill still answers the other ports waiting on it. A LOOKUP that
hits the reserved way while its port is lost is answered *lost* in its next
operation instead of running again. Any other LOOKUP of the port runs as
usual, and one that misses is answered *lost* when it parks, even when no
walk entry was free. Every LOOKUP of a lost port is answered within 48
cycles of the loss. It gets a count only from a hit, or from a FILL that was
already counting it when the loss arrived, and the transport returns that
count through its retire queue without a transfer.

Invalidation
~~~~~~~~~~~~

You update the region table in SDRAM, then push an INVALIDATE for region
*r*, first page *f* and count *c*. The host port starts the command only
after every host write posted before it has been acknowledged by its
channel, so any walk that starts after the command reads the new table.

1. The first operation marks stale every walk in flight of region *r* whose
   group overlaps the range, whether or not a slot holds that group. It sets
   the no-caching flag of every walk in flight of region *r*, whatever group
   it walks, and drops the region's cached descriptor.
2. A range of up to 16 page groups takes one operation for each group, on
   the group's set. A larger range, or *c* = 0, scans all 256 sets. In each
   way that holds a covered group the covered bits are cleared and the
   generation advances. If the closed generation's count
   is not zero, invalidation pending is set.
3. The command completes once no touched way has invalidation pending.

A LOOKUP after step 2 misses the cleared page, walks, and reads the new
table. A LOOKUP before it holds a count in the closed generation, which the
command waits for. Commands run one at a time, so a slot never has a second
invalidation pending and holds at most two live generations. An invalidation
waits only for the generation it closed, so traffic to other pages of the
slot cannot delay it. A scan takes 256 operations, 13.7 µs when the
sequencer is otherwise idle and up to 96 µs at full contention.

Use-count rules
~~~~~~~~~~~~~~~

1. A use count is taken only for a request at the head of its port's issue
   order, by its LOOKUP on a hit or, after a miss, by the FILL that answers
   it. PREFETCH at header time takes none. A request waiting on a walk holds
   no count until the FILL answers it, and nothing that holds a count waits
   on a fill, so a full set cannot deadlock the ports.
2. INVALIDATE bars every walk in flight of a covered region from caching its
   descriptor, whatever group it walks.
3. A requester does not write over an unanswered read of its own queue pair.
4. The region end within the last page is kept in the slot and checked by
   every LOOKUP, so a cached group cannot grant bytes past the region end.
5. A kept fill is offered again when a RELEASE takes the last count of a way
   in its set, including the RELEASE that drains a pending invalidation, and
   when an older kept fill of the set ends. A fill that finds no way and has
   no waiter is dropped, and a kept fill that turns stale or loses its last
   waiter is dropped at once.
6. No count is taken on a way reserved for a kept fill, so its counts only
   fall and the kept fill waits at most for the counts that stood when it
   reserved the way.
7. A port holds at most 4 outstanding reads, shared among its queue pairs by
   their read credits. The write staging and the receive FIFO are sized for
   the writes that arrive behind those reads (see Buffers and queues).

Every count taken is released by its owner, and the transport owns a count
from the answer that grants it, whether a LOOKUP or a FILL gave it. The
transport handles a FILL's answer exactly as a hit. The mover releases a
write's count when its last chunk has been written or has failed, and a
read's count when its last chunk has arrived or failed. A request whose queue
pair failed while it waited is issued and released like one that hit, and a
duplicate is found at reception, before its LOOKUP. A port loss releases the
counts of issued transfers as their chunks return, and a request answered
after its port was lost gets no transfer and returns its count through the
retire queue. A LOOKUP answered *lost* holds no count. A core reset sweeps
the directory only after every channel has emptied. A request that fails its CRC has taken no count, because a count is
taken only after commit and a request waits on a walk only at the head of
the issue order. A waiter that fails its key, domain, rights, bounds or page
check is denied by the walk and never counted, so no denial follows a FILL's
count. An acknowledgment, including one for a duplicate, never covers a
request that has not completed in memory.

Protocol rules settled by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of the translation protocol (``make model``) needed these
rules, and the RTL follows them:

- The host's table update is visible before its INVALIDATE starts, because
  the command waits for the posted writes ahead of it.
- The stale marks, the no-caching flags and the drop of the cached descriptor
  take effect in the invalidation's first operation. A walk caches its
  descriptor only when it ends.
- A kept fill stays in its walk entry and is marked stale like every other
  walk in flight.
- A walk's answer to a waiting LOOKUP is held until the LOOKUP has parked, so
  a walk that ends early cannot lose the wake-up.
- A fill into the way that already holds its tag keeps that way's counts,
  generation and pending invalidation.
- A walk of a group outside the region installs nothing and denies its
  waiters.
- A LOOKUP that misses when no walk entry is free asks again. With 4 of the 8
  entries kept for the heads of the issue orders, and no fill kept without a
  waiter, an entry frees within a walk's own time.
- A FILL takes the count of every LOOKUP waiting on its walk and answers it.
  Without this a woken LOOKUP can find its group evicted by another fill of
  the set before it runs again, and two ports on one set can repeat this
  without a bound.
- The oldest kept fill of a set reserves a way, on which no count is taken
  and which no other fill may use. Without this a kept fill that is offered
  again after the counts it found have been released can find every way
  held by counts taken since, and the wait repeats for as long as the
  traffic lasts.

Memory system
-------------

Each channel is one 512 Mb by 32 SDR SDRAM (4 banks, 8,192 rows, 512 columns),
64 MB, run at 125 MHz with CAS latency 3. A byte address has 28 bits.

.. list-table:: Address split
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Use
   * - 27:26
     - segment, 0 to 2
   * - 25:6
     - chunk
   * - 25:0
     - channel-local address
   * - 25:13
     - row
   * - 12:11
     - bank
   * - 10:2
     - column

The channel is (segment + (chunk mod 3)) mod 3, and the channel-local
address is bits 25:0. For every local address the three segments land in
three different channels, so the map is a bijection of 192 MB onto three
channels of 64 MB. Because 4 mod 3 = 1, chunk mod 3 is the sum of the ten
2-bit digits of the chunk, reduced mod 3, and needs no divider.

.. list-table:: Examples
   :header-rows: 1
   :widths: 30 20 20 30

   * - Address
     - Segment
     - Channel
     - Local address
   * - 0x000_0000
     - 0
     - 0
     - 0x000_0000
   * - 0x000_0040
     - 0
     - 1
     - 0x000_0040
   * - 0x000_0080
     - 0
     - 2
     - 0x000_0080
   * - 0x400_0000
     - 1
     - 1
     - 0x000_0000
   * - 0x800_0000
     - 2
     - 2
     - 0x000_0000
   * - 0xBFF_FFC0
     - 2
     - 2
     - 0x3FF_FFC0

Consecutive chunks rotate over the channels, so an aligned 1 KB transfer
splits 6, 5 and 5, and an unaligned one (17 chunks) 6, 6 and 5. A row holds
2 KB, and the chunks of one channel in a transfer lie in one or two rows.

Controller
~~~~~~~~~~

A chunk is two bursts of 8 words, 16 data cycles. The controller keeps rows
open, interleaves banks and groups reads and writes, but never serves a
request ahead of an older queued request to the same 64-byte chunk. The part
figures below are assumed, and the chosen part must meet them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Setting
     - Cycles
     - Note
   * - mode register
     - 
     - 0x033, burst 8, sequential, CAS latency 3
   * - tRCD, tRP
     - 3 each
     - assumed 18 ns
   * - tRAS
     - 6
     - assumed 42 ns
   * - tRC
     - 8
     - assumed 60 ns
   * - tRFC
     - 8
     - assumed 60 ns
   * - tWR, tRRD, tMRD
     - 2 each
     - assumed
   * - refresh interval
     - 960
     - 8,192 refreshes in 62.9 ms
   * - power-up wait
     - 12,500
     - 100 µs, then precharge all, two refreshes and the mode register

A channel request carries the chunk address (byte address bits 27:6), a
write flag, a lock flag, a 64-bit byte mask, the requester (0 to 3 the
movers, 4 the walker, 5 the host port) and an 8-bit tag, and a write's data
follows in 8 beats of 64 bits. The response returns the requester, the tag,
the write flag, an error flag and, for a read, 8 beats of data.

The channels and the requesters are placed far apart, so every control
signal between them runs from a flip-flop at one end to a flip-flop at the
other, and the routed hop carries no logic. The channel core registers the
request valids, the write valids and beats, and the response takes as they
arrive, and the request and write readies are registered again at the
requester's end. A requester therefore sees its request ready a cycle after
the channel raised it, and its valid reaches the channel a cycle late, so the
channel leaves a requester out of the two arbitrations after it accepts one of
its requests. Because the channel arbitrates from the registered valids, a
requester must never withdraw a request. Once it raises a request valid it
holds the valid and the request unchanged until the channel takes it, and
then offers all 8 beats of a write. A channel in reset still takes requests
and beats, and answers each request with an error. A write beat moves when
the requester's valid meets the ready that it has registered, and the channel
counts it two cycles later from its own delayed copy of that ready. A
requester never offers more than the 8 beats of an accepted write, so a ready
that stays up for two cycles after the last beat moves nothing.

A response adapter for each pair of channel and requester sits at the
requester's end. The channel pulses its response valid once for each beat. A
header waits in the adapter, in flip-flops, until the requester takes it, and
the take goes back to the channel as a pulse with a register at each end. A
read's first beat carries its first word, and once the header is taken the
channel sends that beat again as the first data beat. Data beats are not
acknowledged. The channel holds each one for two cycles and the adapter shows
it for one, so every requester must take a data beat in the cycle that it is
shown: a mover keeps the upper half of the beat for its second cycle, the
walker registers the whole beat, and the host port takes every beat as it
comes. The movers and the walker pick the channel to serve next from the
adapters' flip-flops and raise their header ready a cycle ahead. A read that
a channel reset answers with an error is sent as its header alone.

With a requester that is ready, the output of a channel is busy for 4 cycles
with a write response and for 20 cycles with a read (the take's four hops and
8 beats of 2 cycles). An even mix at 3.57 Gb/s each way makes 435,500
transfers/s in each direction, and when they all start at the same chunk
phase the busiest channel answers 2.61 M write and 2.61 M read chunks/s. That
is 62.7 M of the 93.75 M core cycles (67%), and 53.4 M (57%) when every
transfer is a read at 3.64 Gb/s.

The lock flag is reserved for the field image, but the controllers implement
it in both images. After a locked read of a chunk, the channel serves no
other request to that chunk until a write with the lock flag from the same
requester has been served. A channel reset clears every lock. The golden
image never sets the flag.

Efficiency budget
~~~~~~~~~~~~~~~~~

A channel moves 4.0 Gb/s raw. At 70% efficiency, the figure that sized the
channels, the three channels give 8.4 Gb/s against at most 7.29 Gb/s for the
ports (3.64 Gb/s each way). That sum is an upper bound, because no mix reaches
line rate in both directions on one port.

The average hides the busiest channel. When every 1 KB transfer starts at
the same chunk phase, one channel takes 6 of every 16 chunks. The ports then
make 889,680 transfers/s, and that channel moves 889,680 × 6 = 5.34 M
chunks/s, which is 85.4 M of its 125 M cycles (68.3%). Its third of the walks
(593,120 / 3 blocks of 16 cycles) adds 2.5%, and refresh (130,208/s of 11
cycles) adds 1.1%, for 72.0% of the raw cycles, which 70% efficiency could
not carry. The controller must reach 80% efficiency for the 64-byte chunk
mix, which gives
0.8 × 125 M / 16 = 6.25 M chunk slots/s, of which the busiest channel uses
5.54 M (89%). A Verilator run with same-phase and unaligned transfers reports
each channel's efficiency.

The walk figure assumes uniformly random requests over all 192 MB. The
directory covers a third of it, so at most two thirds of the 889,680
requests/s miss, each reading one page-list block while the descriptor cache
hits.

Host budget
~~~~~~~~~~~

Every request costs a whole chunk slot of 16 data cycles, however few bytes
it enables, so the host's share is counted in chunk slots. At 70% efficiency
the three channels leave 8.4 − 7.29 = 1.11 Gb/s, which is
2.17 M chunk slots/s. Walks take up to 0.59 M of them, leaving 1.58 M for the
host.

The channel arbiters serve the walker first and the four movers next, in
round-robin order. The host has a floor share of one grant in 16 while a host
request waits. On the busiest channel that share is at most 6.25% of the
slots, and with the ports' 89% the channel stays below 95%, so the port rate
holds. Each channel then gives the host at least 6.25 M / 16 = 0.39 M chunk
slots/s under full load.

A host SDRAM read first writes out the merge buffer and then issues its own
chunk, and each waits at most 16 grants for the floor share. A granted chunk
waits behind at most 27 others in the channel: up to 7 in the request FIFO
while the controller's queue of 8 is full, 12 that its bank scheduler may
serve first before the chunk turns urgent, and the 7 other urgent slots of
the queue after that. The bound therefore counts the slowest chunk slot, not
the 160 ns of the efficiency budget. That is 23 cycles (184 ns), a chunk to
another row of the bank just written (16 burst cycles, tWR, tRP and tRCD),
and a refresh adds 11 cycles (88 ns) in every 960.

.. list-table:: Host SDRAM read at full port load
   :header-rows: 1
   :widths: 58 21 21

   * - Step
     - Slots
     - Time
   * - merge buffer flush, 16 grants and the tag release behind the last
     - 16
     - 3.19 µs
   * - the read's own chunk, the same
     - 16
     - 3.19 µs
   * - in the channel, 27 chunks and its own
     - 28
     - 5.15 µs
   * - two refreshes
     - 
     - 0.18 µs
   * - bus, crossings, host port and the read's own data, as an unloaded
       read takes
     - 
     - 0.88 µs
   * - total
     - 60
     - 12.6 µs

A grant waits 0.25 µs after the slot that frees its tag, for that chunk's
response. A host SDRAM read that meets no load takes 0.83 to 0.88 µs in the
top-level scenarios of the test command (commit af7cecb). A host read
therefore ends within 12.6 µs (835 HCLK periods) when the posted writes ahead
of it fall in one chunk. Each further chunk that they write costs one more
flush of 16 grants, 3.3 µs (220 periods) with its share of refresh.

The host bus can ask for 13.2 M word writes/s, 8.4 times the 1.58 M slots left.
The host port merges posted writes that fall in one chunk, so a sequential
copy needs one slot per 16 words (1.38 M/s), and the bus stalls through
HRDY_n when the host request FIFO fills.

Ordering
~~~~~~~~

Memory accesses keep these rules:

1. Each port issues its chunks in commit order.
2. In particular, a write never issues a chunk while an older read of its
   queue pair has chunks not yet issued.
3. Each requester's chunks enter a channel in the order they were issued.
4. A channel never serves a chunk ahead of an older queued chunk to the same
   64-byte address. The controller keeps this by serving the chunks of each
   bank in arrival order, which costs about 1% of efficiency, and reorders
   only between banks.

Together they keep the accesses of one queue pair in PSN order at every
address. Chunks of different ports, or of a port and the host, are ordered
only per chunk by rule 4 (see *Interface*, Requests that meet).

Parser and transport
~~~~~~~~~~~~~~~~~~~~

The parser hands every frame that passes its header checks to its port's
transport as a header, the payload words of a write and a verdict, in that
order. Every signal of the three handshakes starts at a flip-flop in one
unit and meets at most three LUT levels in the other, so no path crosses
between the two units twice. A word moves in a cycle in which both its valid
and its ready are asserted, and each ready is a flip-flop that promises room
in that cycle. The unit testbenches check after elaboration that every one
of these signals is driven straight from a flip-flop.

The parser offers the next header only after the previous verdict has been
taken, and the transport takes a header only while no frame uses its header
register, so the transport never holds parts of two frames. The header is
loaded into that register and started from RX_IDLE in a later cycle, with a
host load or read still served first. The payload words pass through a
two-word buffer in the transport, which keeps one word a cycle at line rate
under its registered ready and also drives the staging write. The verdict is
taken in RX_BODY only when that buffer has been empty for a cycle, and it is
registered before RX_BODY ends. The registered handshakes add up to five
cycles to each frame, against the 75 core cycles that the shortest frame (a
READ_REQUEST of 100 byte times) takes on the wire.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Source and use
   * - ``header_valid``, ``header``
     - to the transport
     - Flip-flops of the parser, the header fields captured word by word.
       They load the transport's header register.
   * - ``header_ready``
     - to the parser
     - A flip-flop, set a cycle after the header register has become free
       while the transport is idle or serving the host. It is cleared by a
       transfer, while a host load is offered and until the sweep after a
       core reset has ended.
   * - ``payload_valid``, ``payload_data``, ``payload_keep``,
       ``payload_last``
     - to the transport
     - The head entry of the parser's two-word queue, refilled from the
       second entry. No word is offered while the header still waits.
   * - ``payload_ready``
     - to the parser
     - A flip-flop, set while the transport's payload buffer will hold fewer
       than two words, and cleared until the sweep after a core reset has
       ended.
   * - ``verdict_valid``, ``verdict``
     - to the transport
     - Flip-flops of the parser, set a cycle after the frame's last word and
       its header have been taken.
   * - ``verdict_ready``
     - to the parser
     - A flip-flop, set in RX_BODY a cycle after the payload buffer was empty
       with no word arriving, and cleared by a transfer. The transport then
       commits or drops the frame.

Transport and mover
~~~~~~~~~~~~~~~~~~~

The transport hands each issued transfer to its port's mover as one
command, and the mover answers with one completion when every chunk of the
transfer has returned. Every signal of these handshakes starts at a
flip-flop in one unit and meets at most two LUT levels in the other, and no
decision of one cycle needs logic of both units. The two can therefore be
placed apart without a path that crosses between them twice.

A command travels on a credit. The transport holds one credit, spends it on
a command that it sends for exactly one cycle, and gets it back as a
one-cycle pulse when the mover's chunk generator takes the command out of
its command register. The register thus holds at most one command, the next
in commit order, and the generator still issues the port's chunks in commit
order. A request is issued in the cycle in which the issue stage spends the
credit on it, and it enters the retire order in the next cycle. Two commands can be issued
four cycles apart, while the next request's LOOKUP alone takes a
five-cycle directory operation, so the credit does not hold back the issue
order.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Source and use
   * - ``mover_command_valid``
     - to the mover
     - A flip-flop, set for one cycle a cycle after the credit is spent. It
       enables the mover's command register.
   * - ``mover_command``
     - to the mover
     - The issue stage's registers, which hold through the cycle of the
       valid, loaded into the command register.
   * - ``mover_command_credit``
     - to the transport
     - A flip-flop, set for one cycle when the generator takes a command.
   * - ``mover_done_valid``, ``mover_done``
     - to the transport
     - Flip-flops of the mover's transfer table. The transport marks the
       transfer done for its retire stage.
   * - ``mover_idle``
     - to the transport
     - A flip-flop, set a cycle after the generator, the response collector
       and the transfer table are all idle with the command register empty,
       and cleared by the edge at which a command arrives. The drain step of
       a port loss waits for it.

Both units are released from the same core reset. The reset empties the
command register and returns the credit to the transport, and a command
sent while the mover is in reset is not taken.

Buffers and queues
------------------

Each depth below follows from the latency it covers. A chunk slot on a
channel at 80% efficiency takes 160 ns, and a channel holds at most 16
chunks, so a request waits about 2.56 µs for its turn. A full frame takes
8.99 µs of wire.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Buffer
     - Depth
     - Derivation
   * - receive frame FIFO, per port
     - 4 KB (3 full frames)
     - With the staging slots, holds seven full writes (about 60 µs of line
       rate) while the head of the issue order is held. The longest hold is
       a read whose LOOKUP must walk again, about 10 µs (two SDRAM reads of
       2.9 µs, a kept fill of 3.5 µs and the sequencer waits).
   * - transmit frame FIFO, per port
     - 4 KB
     - The MAC starts a frame only when it is whole in the FIFO, so a core
       stall never underruns the wire. Holds the frame on the wire and the
       next one (2 × 1,104 bytes).
   * - write staging, per port
     - 4 slots of 1 KB
     - A write holds a slot from its first payload byte until its last chunk
       issues, about 8.2 µs of reception and up to 3 µs of issue, so two
       slots carry line rate and two absorb a hold of the issue order.
   * - read slots, per port
     - 4 of 1 KB
     - The port's read limit. All reads at line rate need one response every
       8.99 µs, and a read stays outstanding for about 13 µs (request,
       SDRAM, its own frame), so two slots carry line rate and four leave
       room for the requester's turnaround.
   * - read request queue, per port
     - 4
     - one entry per read slot
   * - issue order, per port
     - 8
     - the 4 staged writes and 4 reads
   * - transfers in flight, per port
     - 8
     - 4 writes and 4 reads. A write completes within about 3.5 µs, less
       than one frame time.
   * - retire order, per port
     - 16
     - Requests leave it in commit order. Its head waits while the frame
       builder is busy, which holds at most one response frame (9 µs), so
       the 4 staged writes and 4 reads behind it fit.
   * - channel request and response FIFOs
     - 16 chunks each
     - set by the tag table
   * - outstanding-tag table, per channel
     - 16
     - A read takes about 40 cycles from request to last data (2.5 chunk
       slots), and the bank scheduler needs two chunks per bank (8) to hide
       row changes. Sixteen also bounds the wait for a walk or host request.
   * - walker queue (walk table)
     - 8
     - Four ports can ask for 8 walks at header time (a WRITE and its
       extension read each). Up to 4 of them start, and 4 entries stay free
       for the heads of the issue orders.
   * - kept fills
     - 8
     - one per walk entry, the page-list block of 64 bytes held in the
       walker's fill EBR until a way can take it
   * - descriptor cache
     - 512
     - an eighth of the region table, with four bits of tag and valid
   * - command queue
     - 128
     - A push takes 12 HCLK periods (182 ns), about as long as a QP_WRITE
       runs, so the queue fills only behind an invalidation. One EBR holds
       128 commands, 23 µs of back-to-back pushes, and beyond that the host
       waits on COMMAND_FREE.
   * - completion queue
     - 512
     - WRITE_NOTIFY at full frames on four ports posts 445,000 entries/s,
       so 512 entries cover 1.15 ms of host latency.
   * - event queue
     - 1,088
     - One error for each of the 1,024 queue pairs, so a port loss never
       waits on the host, and 64 for port, channel and SECDED events.
   * - host request FIFO
     - 32 words
     - one chunk of merged writes and the next
   * - host response FIFO
     - 2
     - one read in flight

The request and response FIFOs of a channel are 2 EBR each, 72 bits wide for
data and byte mask, and use 128 of their 512 rows.

EBR budget
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Unit
     - Count
     - EBR
     - Contents
   * - RGMII MAC
     - 4
     - 16
     - receive FIFO 2 and transmit FIFO 2 per port (512 × 72)
   * - UDP/IPv4 and CRC32
     - 4
     - 0
     - none, the headers are built from registers
   * - Transport engine
     - 4
     - 24
     - queue-pair contexts, 256 × 216 per port
   * - Translation directory
     - 1
     - 31
     - frame store 20 (1,024 × 352), slot metadata 11
   * - Walker
     - 1
     - 3
     - descriptor cache 3 (512 × 86), walk frames in LUT RAM
   * - DMA mover
     - 4
     - 16
     - write staging 2 and read slots 2 per port (512 × 72)
   * - SDR SDRAM controller
     - 3
     - 18
     - request FIFO 2, response FIFO 2 and write buffer 2 per channel
   * - Host port and queues
     - 1
     - 9
     - event queue 3, completion queue 3, command queue 2, statistics
       snapshot 1
   * - Total
     - 
     - 117
     - of 208 (56%)

The requirements estimate 116 EBR. The total is one more, and the split differs:
the slot metadata needs 11 EBR for its 99 bits a way, each SDRAM channel
needs a 2-EBR write buffer to reorder writes, and the parser needs no
response queue.

Resets
------

Power-on and PLL lock form the global reset, which resets every domain and
holds the PHYs in reset. Each domain is also reset alone. A reset is asserted
asynchronously and released synchronously to the domain's clock.

.. list-table::
   :header-rows: 1
   :widths: 20 16 30 34

   * - Domain
     - Clock
     - Reset alone by
     - Ready again when
   * - receive of port *p*
     - ``rx_clk[p]``
     - receive clock or link loss, CONTROL bit 8 + *p*
     - the port-loss sequence has ended and the link is up
   * - transmit
     - ``clk_tx``
     - CONTROL bit 20
     - the transmit FIFOs' write sides have left reset, about five core
       cycles after release
   * - SDRAM channel *c*
     - ``clk_sdram``
     - CONTROL bit 16 + *c*
     - precharge, two refreshes and the mode register are done
   * - host
     - ``host_clk``
     - HRST_n
     - every request issued before the reset has been answered
   * - core
     - ``clk_core``
     - CONTROL bit 0
     - the 512-cycle block RAM sweep has ended

A reset requested through CONTROL is stretched to 16 core cycles before it
reaches the domain's synchronizer. While a domain is in reset every interface
into it refuses transfers, and the peer sees it as not ready. The same answers
hold from the end of the reset until the domain is ready again, so an access
made before then is refused or held, never half served.

.. list-table:: Interfaces during a reset
   :header-rows: 1
   :widths: 24 38 38

   * - Interface
     - Domain behind it in reset
     - Peer sees
   * - receive FIFO
     - receive of the port
     - core side: empty, a partly read frame ends with error
   * - receive FIFO
     - core
     - MAC: not ready, frames dropped and counted as overruns
   * - transmit FIFO
     - transmit
     - core side: full, the FIFO is emptied and a frame on the wire is cut
   * - transmit FIFO
     - core
     - MAC: the FIFO is emptied, a frame on the wire is cut with TX_ER, and
       the line then idles
   * - channel FIFOs
     - channel
     - core side: every request refused at once with an error
   * - channel FIFOs
     - core
     - controller: no requests (the reset starts only when they are empty)
   * - host FIFOs
     - core
     - host side: accesses refused, HOST_ERROR bit 0
   * - host bus
     - host
     - HRDY_n and HIRQ_n high, HD released
   * - SDRAM pins
     - channel
     - CKE high, NOP, DQ released, DQM high
   * - RGMII transmit pins
     - transmit
     - TX_CTL low, TXD zero, TXC running

Block RAM keeps its contents through a reset, so the core clears its tables
by a sweep after the reset ends. The directory metadata (256 rows), the
queue-pair contexts (256 rows a port) and the descriptor cache (512 rows) are
swept in parallel in 512 cycles (5.5 µs). Until the sweep ends STATUS bit 0
stays clear, and a core access is refused. The frame store is not swept,
because no frame is read while its way is not valid. The queues are cleared
by resetting their pointers.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The first cycle after a reset is the first edge of the domain's clock at
which its reset is released, or, where the interface stays not ready for a
sweep or an initialization, the first cycle in which it reports ready. An
access in that cycle is served whole. The top-level testbench starts one
access in that cycle for every domain and checks that it started there.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Domain
     - First cycle
     - Access in that cycle
   * - receive of port *p*
     - the first RXC edge after the MAC's receive reset is released. The
       receive path is already open, because the core side opens it one
       core cycle after it drops the request, and the release takes three
       RXC edges.
     - a frame whose first preamble byte is sampled at that edge is
       received whole and executed like any other
   * - transmit
     - the first core cycle after the write side of the port's transmit
       FIFO leaves reset
     - a frame that the builder held through the reset is written in that
       cycle. The rest of a frame cut while it was queued is taken and
       dropped first.
   * - SDRAM channel *c*
     - the first HCLK cycle in which STATUS bit 16 + *c* reads set. The core
       side accepts requests a few core cycles earlier.
     - a host SDRAM access of the channel started in that cycle is served
       and returns the SDRAM contents
   * - host
     - the first HCLK edge after the host-domain reset is released
     - a bus cycle started there is held by HRDY_n until every earlier
       request has been answered, and then served
   * - core
     - the first HCLK cycle in which STATUS bit 0 reads set
     - a core register read is served and returns its reset value

Channel reset
~~~~~~~~~~~~~

The core side of each channel keeps the table of its outstanding tags. When
the channel enters reset, it returns every outstanding tag as a channel error,
refuses new requests, empties both FIFOs and posts a channel error event. A
read whose first beat has already left is not cut short on the interface. Its
remaining beats follow with the error flag set, so the requester still takes
eight beats, and some good ones may already be in its read slot or buffer. A
requester therefore judges a read after its last beat, and a read with the
error flag on its header or on any beat is a channel error. None of its data
is used. Each affected transfer releases its count once all its chunks have
returned. The request then gets NAK 0x04 and its queue pair moves to ERROR, a
walk answers *error* to its waiting requests, and a host access sets
HOST_ERROR bit 1. Chunks that the channel had already served stay written. The
SDRAM keeps its contents, because the reset lasts far less than the 64 ms
refresh period.

Transmit reset
~~~~~~~~~~~~~~

A transmit reset (CONTROL bit 20) resets the transmit MACs of all four ports
at once. Each port's transmit FIFO is emptied and the frame on its wire is
cut, so TX_CTL falls in the middle of the frame and the far end drops it for
its FCS. TXC keeps running. The frames that were queued in the FIFO are lost
and counted in TX_DISCARDS, together with a frame cut while it was being
queued.

The frame builders see the FIFO as full while its write side is in reset
and hold the frame they offer. A builder that was in the middle of a frame
keeps offering its remaining beats, which are taken and dropped once the
write side leaves reset, and its next frame is written whole. Responses
still to be built are not affected, so every request that arrives after the
reset is answered normally.

A lost READ_RESPONSE, ACK or NAK is recovered by the requester's retry,
because a duplicate READ is executed again and a duplicate WRITE is
acknowledged again. A later response carries the cumulative acknowledgment,
so a lost ACK needs no retry when traffic follows. No queue pair changes
state, and the receive domains, the core and the channels are not held.

Core reset
~~~~~~~~~~

A core reset first closes every interface into the core, then waits until
every channel's outstanding-tag table is empty, discarding the responses. A
channel in reset counts as empty. A chunk write that a channel has accepted
still takes all eight beats, so it is written whole. Only then is the core
reset asserted (16
cycles), followed by the sweep. The drain takes at most 2.56 µs, so the whole
reset ends within about 8.2 µs (768 cycles). Every queue pair is then in
RESET, the directory is empty, the queues are empty and the core registers
hold their reset values. Commands still queued are lost without completion.

Host reset
~~~~~~~~~~

HRST_n resets the host-domain registers and the bus interface. Requests
already passed to the core are still executed. The host port stays not ready
until every one of them has been answered, and those answers are discarded,
so a stale SDRAM read never reaches the first access after the reset.

Port loss
~~~~~~~~~

A port is lost when its receive clock shows no edge for 256 core cycles
(2.73 µs), when its in-band status reports the link down for 16 consecutive
inter-frame clocks, or when the host requests a port reset. The clock
monitor divides RXC by 16 in the receive domain and watches the toggle in the
core domain. The sequence is:

1. The receive domain is reset, the core side discards the receive FIFO and
   the frame in reception, and the receive path is closed. A port-down event
   is posted.
2. The transport sweeps the port's 256 contexts. Each READY queue pair moves
   to ERROR and posts one error event with code 0x04.
3. Requests not yet issued are discarded, and responses queued or completing
   for the port are discarded and counted. This includes a pending
   acknowledgment and every NAK, so a queue pair that the sweep has not
   reached yet still fails with code 0x04.
4. The counts of issued transfers are released as their chunks return.
5. When the sweep, the releases and the event posts have all ended, the
   receive path reopens as soon as the clock runs and the link is up, and a
   port-up event is posted.

A request is issued when the issue stage spends the mover's credit on it.
The issue stage checks the port state as well as the queue pair's state, so
a request that reaches it after the loss sends no LOOKUP, even when the
sweep has not yet failed its queue pair. A LOOKUP sent before the loss that hits afterwards
gets no transfer, and its use count is released in order behind the
transfers already issued. The same signal that starts the sequence drives
the directory's ``port_lost`` bit of the port, so a LOOKUP that waits on a
walk, or keeps asking for a way reserved for a kept fill, is answered *lost*
(DIR_LOST) without a count within 48 core cycles of the loss (see
Translation directory, Wait of a LOOKUP). The issue stage drops it like any
answer other than a hit after the loss, with no NAK, so the sequence never
waits on a fill. A response leaves only if the frame builder took
it before the loss, and then it leaves whole. A response that the builder
has not yet taken is withdrawn and counted in TX_DISCARDS, because the queue
pair it answers is failed by the same sequence.

A frame that the MAC is writing into the receive FIFO when the sequence
starts (its SFD seen, its end not, and not already dropped as an overrun) is
cut and counted once in RX_OVERRUNS. The count is kept in the core domain and
taken from a flag that the MAC raises in its receive domain, sampled as the
receive reset is requested. After a clock loss the flag is frozen, so exactly
the frame on the wire when RXC stopped is counted. A status loss cuts no
frame, because it is seen only after 16 inter-frame clocks, when the frame in
progress has ended on the wire. A frame that the PHY cut short as the link
went down is received as a bad-FCS frame and counted in RX_FCS_ERRORS, which
the receive reset then clears. A port reset that you request through CONTROL
while RXC runs counts the frame that the flag showed 20 to 40 ns before the
request, so a frame that starts or ends that close to it can be counted
either way. Frames that were already received whole are discarded with the
FIFO and not counted again, and no cut frame is counted in RX_CRC_ERRORS.

The receive path stays closed until step 5 even if the clock returns sooner.
A port that opens for the first time after power-up or a core reset posts no
port-up event. A port whose receive clock has not run since then is not lost
and posts no event.
The other ports share only the directory, the channels and the event queue
with the failing port, and none of them is held.

.. list-table:: Port-loss budget
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Core cycles
     - Basis
   * - detection
     - 271
     - 256, the divided-clock toggle (12) and the synchronizer (3)
   * - start of the sequence
     - 4
     - 
   * - context sweep and event posts
     - 1,024
     - 256 contexts at 2 cycles, posts one a cycle shared by four failing
       ports
   * - chunk drain
     - 330
     - 2.56 µs of queue and 6 chunks of a transfer
   * - releases
     - 280
     - 8 transfers, 35 cycles each
   * - reopening
     - 4
     - 
   * - total
     - 1,913
     - 20.4 µs, against 9,375 cycles (100 µs)

The steps are counted end to end although the sweep, the drain and the posts
overlap, so the bound holds with 7,462 cycles to spare.

Field image
-----------

The field image adds 64-bit compare-and-swap and fetch-and-add in the
transport engines and the movers. It is built from the same sources as the
golden image with the top-level parameter ``ATOMICS`` set to 1, on the same
constraints, PLL settings and floorplan. The golden image (``ATOMICS`` = 0)
answers both opcodes with NAK 0x02, exactly as release 1.0 does.

Atomic formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Opcode
     - Code
     - Length
     - Payload
   * - CMP_SWAP
     - 0x07
     - 8
     - 16 bytes, the compare value (bytes 0 to 7) then the swap value
       (bytes 8 to 15)
   * - FETCH_ADD
     - 0x08
     - 8
     - 8 bytes, the addend
   * - ATOMIC_ACK
     - 0x09
     - 8
     - 8 bytes, the word found in memory before the atomic

The length field of an atomic is 8, the size of the word. Operands and the
returned word are carried in memory byte order, so payload byte *i* is the
byte at address A + *i* and the 64-bit value is little-endian, as a
READ_RESPONSE of the word would carry it. The requester converts to its own
order. The operands stream into a staging slot like a write payload and the
returned word leaves from a read slot like read data, so neither the
transport nor the mover swaps bytes. An ATOMIC_ACK carries the atomic's PSN
and the cumulative acknowledgment like every response, and its trailer CRC
covers its header and payload.

Atomic checks
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Outcome
   * - length field not 8, payload not 16 bytes (CMP_SWAP) or 8 bytes
       (FETCH_ADD), READ_EXT set
     - NAK 0x02, queue pair to ERROR
   * - address bits 2:0 not zero (checked by the parser with the formats)
     - NAK 0x02, queue pair to ERROR
   * - outstanding reads and atomics of the queue pair equal to its read
       credit, or no free read slot
     - NAK 0x02, queue pair to ERROR
   * - region not valid, key tag, protection domain or remote atomic right
       not matching, word beyond the region end, page not mapped
     - NAK 0x03, queue pair to ERROR
   * - SDRAM channel error on the locked read or the unlocking write
     - NAK 0x04, queue pair to ERROR
   * - bad trailer CRC
     - dropped, nothing written

An aligned 8-byte word never crosses a page, so an atomic needs no split.

Execution
~~~~~~~~~

The transport classifies an atomic like a WRITE. An atomic with the expected
PSN is committed at the trailer CRC, keeps its operands in its staging slot
and reserves a read slot, which counts against the queue pair's read credit
and later carries the ATOMIC_ACK. It takes its LOOKUP in issue order, asking
for the remote atomic right and 8 bytes, and holds that use count until its
unlocking write has been answered by the channel.

The mover executes one atomic at a time. It waits until every earlier chunk
of its port has been answered, issues a locked read of the word's 64-byte
chunk and computes the new word:

- FETCH_ADD: the old word plus the addend, modulo 2\ :sup:`64`,
- CMP_SWAP: the swap value if the old word equals the compare value, else
  the old word.

It then issues the unlocking write with the byte mask of the 8 bytes, or an
empty mask when the compare fails, and issues nothing else to any channel in
between. No mover can therefore hold one lock while it waits on another. The
old word goes into the reserved read slot, and the transport asks the frame
builder for the ATOMIC_ACK once the unlocking write has been answered. The
responses of a port, READ_RESPONSE and ATOMIC_ACK, leave in commit order, and
the acknowledged PSN passes an atomic when its ATOMIC_ACK is built. For the
ordering rules an atomic counts as both a write and a read of its chunk.

The locked read is a read of the 8 bytes into the reserved read slot, with
the lock flag set, and the word is captured from its beat. FETCH_ADD adds the
addend on the carry chain at the input of the write-source register, which
adds zero for every other write. CMP_SWAP compares the staged compare value
with the old word on a second carry chain and, when they differ, clears the
byte mask. The unlocking write carries the new word under the mask of its 8
bytes, or an empty mask, and the other seven beats carry no enabled byte. A
failed locked read ends the atomic at once with its error, and no unlocking
write follows. A duplicate answered from the entry is played through the read
path into its read slot with no channel access.

Channel lock
~~~~~~~~~~~~

Each channel of the field image keeps one lock for each requester, on the
chunk of its accepted locked read. While it is held, writes and locked reads
of other requesters to that chunk wait, and plain reads pass and return the
word from before the atomic, because a bank serves its chunks in arrival
order. The holder's unlocking write takes the channel's next grant and
releases the lock when it is accepted. A requester that waited on the lock is
granted next, the host ahead of the others, so a stream of atomics on one
chunk cannot pass a waiting host write. A channel reset clears every lock and
answers the outstanding locked read or unlocking write with an error. It also
marks each holder whose lock it cleared, and that holder's later unlocking
write is answered with an error and not written, because another requester
may have written the word since. A locked read failed by a reset takes no
lock. The drain before a core reset clears every lock too, because the core
reset takes the movers' unlocking writes with it. The golden image's channel
is that of release 1.0.

The lock is held from the locked read's acceptance to the unlocking write's
acceptance, about 3.4 µs under full load and at most 6.1 µs with the slowest
chunk slots (28 slots in the channel, 0.5 µs for the data and the mover, and
the next grant). A host write to a locked chunk therefore waits for at most
one hold. An unlocking write also goes ahead of a host request at its floor
share, at most one for each of the four movers in every wait of 16 grants,
0.74 µs. A host read thus ends within 20.3 µs (1,340 HCLK periods) in the
field image when the posted writes ahead of it fall in one chunk, against
12.6 µs (835 periods) in the golden image, and each further chunk adds
10.1 µs (670 periods).

Replay
~~~~~~

Each queue pair keeps a replay entry: the PSN of its last completed atomic
and the word that atomic found. The entry is written only after the unlocking
write has been answered without error. An atomic is in flight from its commit
until then.

.. list-table:: Duplicate atomics
   :header-rows: 1
   :widths: 45 55

   * - Duplicate
     - Action
   * - of an atomic still in flight
     - dropped and counted in RX_DUPLICATES. This takes precedence over the
       entry.
   * - with the PSN of the entry
     - answered with ATOMIC_ACK and the saved word through a reserved read
       slot, counted against the read credit, with no LOOKUP and no memory
       access
   * - any other
     - dropped and counted in RX_DUPLICATES

A duplicate atomic takes a staging slot and a read slot like any atomic, and
is compared with the entry in the retire stage. One that finds no free read
slot or no credit is dropped and counted, not failed, because until that
compare it cannot be told apart from an older duplicate. An atomic or a
replay is marked in flight on the read slot it holds, from its receive
decision until the slot returns.

The PSN and a valid bit lie in row 256 + *qp* of the acknowledged-PSN RAM and
the word in row 256 + *qp* of the remote RAM, spare rows of block RAMs that
the transport already has. QP_WRITE clears the valid bit, and it waits while
an atomic of the port holds a read slot, so no save can follow the clear. A
port-loss or core-reset sweep leaves the entry, because the queue pair is
then in ERROR or RESET and only QP_WRITE makes it READY again. An atomic is
therefore executed at most once for each PSN, across retransmission, port
loss and resets, and no ATOMIC_ACK covers an atomic that did not complete.

Atomics and resets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Event
     - Before the locked read
     - Between read and write
     - After the write
   * - port loss
     - dropped, count released, no response
     - runs to the unlocking write, count released, no ATOMIC_ACK
     - count released, no ATOMIC_ACK
   * - channel reset
     - the read returns an error, NAK 0x04
     - the write returns an error, NAK 0x04
     - completed, ATOMIC_ACK sent
   * - core reset
     - as every request (see Core reset)
     - as every request, the lock cleared by the drain
     - as every request
   * - QP_WRITE
     - waits until the atomic has ended
     - waits until the atomic has ended
     - entry cleared

After a channel error memory may or may not hold the new word, so the atomic
gets NAK 0x04 and its queue pair moves to ERROR. An invalidation that covers
the word of an atomic whose locked read was issued waits on the atomic's use
count, so the unlocking write lands before the invalidation completes.

Requester rules for atomics
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requester rules above apply with these additions, which the testbench
requester keeps and checks:

- At most one atomic is outstanding per queue pair. An atomic stays
  outstanding until its own ATOMIC_ACK or NAK arrives. A cumulative
  acknowledgment carried by a later response does not end it, because the
  next atomic's completion replaces the replay entry that a retry needs.
- No atomic is sent over an unanswered read of the same queue pair, because a
  retried read executed again would return the word after the atomic.
- The outstanding reads and atomics of a queue pair together stay within its
  read credit. A queue pair therefore needs a credit of 1 or more to send
  atomics, and each atomic in flight holds one of the port's 4 read slots.
