Duddon-LDU register map
=======================

The register ring runs on ``clk_ring`` through nine nodes: the top's node
first, then links 0 to 7. A packet addresses a node by its hop count, so
the eight link nodes are identical and need no straps. Packets, hops and
responses are described in *Duddon-LDU interface*, Ring.

============ ========== ======================
hop          node       ID
============ ========== ======================
0            top        ``32'h4C44_5401``
1 to 8       link 0..7  ``32'h4C44_4B01``
============ ========== ======================

Every node has the same four registers. Other addresses read 0 and ignore
writes.

======= ========= ====== =================================================
address name      access meaning
======= ========= ====== =================================================
0       ID        RO     node identity, as above
1       STATUS    RO     snapshot of the node's core-side status
2       CONTROL   RW     a write pulses one ``clk_core`` command per set
                         bit, a read returns the last value written
3       COUNT     RO     snapshot of the node's core-side counter, taken
                         together with STATUS
======= ========= ====== =================================================

STATUS and COUNT are copied from ``clk_core`` by a handshake that repeats
all the time, so a read returns values at most a few ``clk_ring`` cycles
old, and STATUS and COUNT of one read belong to the same snapshot. Bits not
listed read 0. CONTROL resets to 0 with ``rst_ring_n``. Its bits are
commands, not state: writing the same value twice gives two commands.

Top node
--------

STATUS

====== =============== ====================================================
bits   name            meaning
====== =============== ====================================================
0      running         all eight links have left resync
1      resync          a resync is in progress (``fab_resync``)
2      mbist_busy      March C- is running
3      mbist_done      the last test has finished
4      mbist_fail      any of the 48 fail bits is set
15:8   token           ``sync_token`` of links 7 to 0
23:16  link_running    ``sync_running`` of links 7 to 0
====== =============== ====================================================

COUNT counts ``fab_dclk_en`` pulses since the last resync (design cycles),
modulo 2^32.

CONTROL

====== =============== ====================================================
bit    name            on a write with the bit set
====== =============== ====================================================
0      resync          starts a chip-wide resync
1      reserved        no effect
====== =============== ====================================================

Link nodes
----------

STATUS

====== ================ ===================================================
bits   name             meaning
====== ================ ===================================================
0      running          the link has left resync
1      in_resync        the link is in resync
2      token            ``sync_token``
3      stopped          a receive error stopped the link (sticky until
                        resync)
8      crc              sticky error flags, see *Duddon-LDU interface*,
9      number           Receive checks
10     framing
11     overrun
12     skew
13     credit
14     check_error      a control word failed its CRC-8 check (does not
                        stop the link)
21:16  mbist_fail       sticky MBIST fail bits: elastic buffers of lanes 0
                        to 3, then banks 0 and 1
30:24  high_water       highest elastic occupancy seen, 0 to 64 entries
====== ================ ===================================================

Only the causes found in the first error cycle are flagged. The flags and
``high_water`` stay until software clears them, also across a resync.
``stopped`` is cleared by the next resync. ``mbist_fail`` is cleared by the
MBIST clear command through the TAP.

COUNT counts good frames received since the last resync, modulo 2^32.

CONTROL

====== =============== ====================================================
bit    name            on a write with the bit set
====== =============== ====================================================
0      clear           clears bits 8 to 14 and ``high_water``
====== =============== ====================================================

A clear never restarts a link. Only a resync does, and it is requested at
the top node.

Outcomes when requests meet
---------------------------

=========================================== ================================
case                                        outcome
=========================================== ================================
clear in the cycle a flag is set            the flag stays set (the core
                                            side wins)
clear in the cycle ``high_water`` rises     the new occupancy is kept
two packets to one node                     carried out in ring order
resync command while a resync runs          all eight links start it again,
                                            as for any other cause
resync command during MBIST                 the test completes, then the
                                            resync
``rst_core_n`` during a command's crossing  the command is carried out once
                                            after the reset or dropped,
                                            never twice
=========================================== ================================

Examples
--------

To read link 3's STATUS, send a read request to hop 4, address 1:

============ ================= ============================
byte         request           response
============ ================= ============================
0            ``8'h04``         ``8'h80`` (op 2, hop 0)
1            ``8'h01``         ``8'h01``
2 to 5       any               STATUS, least significant
                               byte first
============ ================= ============================

To clear link 3's flags, write ``32'h0000_0001`` to hop 4, address 2. To
restart the whole chip, write ``32'h0000_0001`` to hop 0, address 2.
