Duddon-LDU register map
=======================

Software reaches the block through a register ring on ``clk_ring``. The ring
enters the top on the west edge, passes the top's node, then the nodes of
links 0 to 7, and returns to the west edge. A packet names its node by a hop
count, so the eight link nodes are identical and need no straps. The packet
format, the ring's latency and its behaviour in reset are given in
*Duddon-LDU interface*, Ring.

Nodes
-----

A partition's own ``ring_in`` reaches its node at hop 0, so a partition
tested alone answers at hop 0.

=============== ================ ========== =================
hop at the top  hop at ldu_link  node       ID
=============== ================ ========== =================
0               none             top        ``32'h4C44_5401``
1 to 8          0                link 0..7  ``32'h4C44_4B01``
=============== ================ ========== =================

Registers
---------

Every node has the same four registers. A read of any other address returns
0, and a write to it is ignored.

======= ======== ========= ================== ===============================
address name     access    value after        side effect
                           ``rst_ring_n``
======= ======== ========= ================== ===============================
0       ID       RO        the node's ID      none
1       STATUS   RO        0 until the first  none (snapshot of the core side)
                           snapshot
2       CONTROL  RW        0                  a write sends one command to
                                              ``clk_core`` (bits 7:0)
3       COUNT    RO        0 until the first  none (snapshot of the core side)
                           snapshot
======= ======== ========= ================== ===============================

No register clears on a read. A write to ID, STATUS or COUNT changes
nothing, although the node still returns a write acknowledge with the data
it was sent, so an acknowledge does not show that a write took effect.

STATUS and COUNT
~~~~~~~~~~~~~~~~

STATUS and COUNT live in ``clk_core`` and are copied to the ring side
together by a handshake that repeats without pause. With ``clk_core`` at
1.0 GHz a new copy is loaded every 6 ``clk_ring`` cycles, and it is 2 to 3
``clk_ring`` cycles old when it is loaded, so a read returns values 2 to 9
``clk_ring`` cycles old. The first copy after ``rst_ring_n`` is loaded about
10 ``clk_ring`` cycles after the pin rises. While ``rst_core_n`` holds the
core side, the ring side keeps the last copy taken before the reset.

The four data bytes of a response leave the node in four consecutive
``clk_ring`` cycles, and each byte is taken from the register in the cycle it
leaves. A copy can be loaded between two of them, so the bytes of one read
can come from two consecutive snapshots. For COUNT this shows as a value too
large by up to one carry into the higher bytes (0x1FF where the count went
from 0x0FF to 0x100). Because both counters advance at most once per frame,
two reads in a row are never both affected, and software that needs an
exact count reads COUNT twice and keeps the smaller value.

CONTROL and commands
~~~~~~~~~~~~~~~~~~~~

A write to CONTROL takes effect on the last byte of its packet, so a packet
cut short writes nothing. CONTROL keeps all 32 bits for reading back, and
``rst_core_n`` leaves it unchanged. Its bits 7:0 also travel to ``clk_core``
through a four-phase handshake and appear there for one cycle, 3 to 5
``clk_core`` cycles after the node took the last byte. Only bit 0 has a
function at either node. A command is sent for every write, whatever its
value, so writing the same value twice gives two commands.

The handshake takes 5 ``clk_ring`` cycles with ``clk_core`` at 1.0 GHz, and up
to 7 when its synchronizers resolve late. A CONTROL write that reaches the
node while the previous one is still crossing updates CONTROL but sends no
command. Two writes to one node therefore each give a command when the last
bytes of their packets are at least 8 ``clk_ring`` cycles apart, that is, with
two idle cycles between the packets. Back-to-back packets (6 cycles apart)
give two commands only when neither synchronizer resolves late.

Top node
--------

STATUS at hop 0. Bits not listed read 0.

====== ================ ============ =============================================
bits   name             after        meaning
                        rst_core_n
====== ================ ============ =============================================
0      running          0            all eight links have left resync
1      resync           1            a chip-wide resync is in progress
                                     (``fab_resync``)
2      mbist_busy       0            March C- is running
3      mbist_done       0            the last test has finished, cleared by the
                                     next start or by MBIST_CTRL with clear = 1
4      mbist_fail       0            ``mbist_done`` and any of the 48 fail bits set
15:8   token            0            ``sync_token`` of links 7 to 0, as registered
                                     at the cycle synchronizer
23:16  link_running     0            ``sync_running`` of links 7 to 0, as
                                     registered at the cycle synchronizer
====== ================ ============ =============================================

COUNT at hop 0 counts ``fab_dclk_en`` pulses, that is design cycles, modulo
2^32. It is 0 after ``rst_core_n``. A resync clears it to 0, and it stays 0
until all eight links have left resync.

CONTROL at hop 0

====== ========== ==========================================================
bit    name       command
====== ========== ==========================================================
0      resync     starts a chip-wide resync, as described in *Duddon-LDU
                  interface*, Resync
7:1    none       no effect
====== ========== ==========================================================

Link nodes
----------

STATUS at hop l+1 for link l. Bits not listed read 0.

====== ================ ============ =============================================
bits   name             after        meaning
                        rst_core_n
====== ================ ============ =============================================
0      running          0            the link has left resync (``sync_running``)
1      in_resync        1            the link is in resync (its own
                                     ``fab_resync``)
2      token            0            ``sync_token``
3      stopped          0            a receive error has stopped the link, until
                                     the next resync
8      crc              0            sticky error flags of the receive checks in
9      number           0            *Duddon-LDU interface*, Receive checks
10     framing          0
11     overrun          0
12     skew             0
13     credit           0
14     check_error      0            sticky, a control word failed its CRC-8 or
                                     kind check, except for words that arrive
                                     in a resync before its quiet time has
                                     ended and a far resync word has come
                                     after it. It does not stop the link
21:16  mbist_fail       0            sticky MBIST fail bits of the elastic
                                     buffers of lanes 0 to 3, then banks 0 and 1
30:24  high_water       0            highest elastic occupancy seen, 0 to 64
====== ================ ============ =============================================

Bits 8 to 13 are set only in the cycle in which the link stops, so they name
every cause found in that cycle and none found later. The flags of bits 8 to
14 and ``high_water`` stay set across a resync until a clear command or
``rst_core_n``. ``mbist_fail`` is cleared when the next March C- test starts
and by ``rst_core_n``.

COUNT at hop l+1 counts the frames received with a good CRC and the expected
number since the link last left its flush, modulo 2^32. It is 0 after
``rst_core_n`` and while the link is flushed in resync.

CONTROL at hop l+1

====== ========== ==========================================================
bit    name       command
====== ========== ==========================================================
0      clear      clears STATUS bits 8 to 14 and ``high_water``
7:1    none       no effect
====== ========== ==========================================================

A clear never restarts a link. Only a resync does, and software requests it
at the top node.

Requests that meet on one register
----------------------------------

The ring is the only writer of CONTROL, and the core side the only writer of
STATUS and COUNT, so the cases below are all that can meet.

============================================= ===============================
case                                          outcome
============================================= ===============================
clear command in the cycle an error flag or   the flag is set (set wins)
``check_error`` is set
clear command in the cycle ``high_water``     the clear wins, and
rises                                         ``high_water`` restarts from the
                                              occupancy measured in the
                                              following cycles
snapshot load between two bytes of one read   the bytes come from two
                                              snapshots (see STATUS and
                                              COUNT above)
CONTROL write while the previous command to   CONTROL is written, no command
the same node is still crossing               is sent
``rst_ring_n`` on the cycle of a CONTROL      the reset wins, CONTROL is 0
write
``rst_ring_n`` while a command is crossing    the command is carried out
                                              once or dropped
``rst_core_n`` while a command is crossing,   the command is dropped, or was
or a CONTROL write while ``rst_core_n`` holds carried out before the reset
the node's core side                          took hold. It is never carried
                                              out twice or after the reset
resync command while a resync runs            all eight links start it again
resync command while March C- runs            the test completes, then the
                                              resync follows
two packets to one node                       carried out in the order they
                                              entered ``ring_in``
============================================= ===============================

The block has one ring input. Two masters on the chip must share
``ring_in`` through the chip's own arbiter, which then also routes each
response from ``ring_out`` back to its master.

Examples
--------

To read link 3's STATUS, send a read request to hop 4, address 1. After a
core reset, with the far chip silent, the link reports only ``in_resync``:

====== ============ ==============================
byte   request      response
====== ============ ==============================
0      ``8'h04``    ``8'h80`` (read response, hop 0)
1      ``8'h01``    ``8'h01``
2      any          ``8'h02``
3 to 5 any          ``8'h00``
====== ============ ==============================

To clear link 3's flags, write ``32'h0000_0001`` to hop 4, address 2. The
acknowledge starts with ``8'hC0``. To restart every link of the chip, write
``32'h0000_0001`` to hop 0, address 2.
