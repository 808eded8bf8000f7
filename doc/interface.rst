Cowbell-SCH interface
=====================

Cowbell-SCH schedules the users of one 100 MHz carrier. It takes channel-estimate and configuration packets from a
64-bit report stream, repeats that stream unchanged to its east neighbour, and after every slot strobe grants up to 16
layers in each of 16 subbands on a 32-bit valid/ready port. This document gives what is seen at the ports and at the
configuration registers, fully enough to verify the block from its ports. The block is built with ``NUM_USERS = 48``.
Where another size changes a figure, the rule is given with ``NUM_USERS`` and ``NUM_LANES = NUM_USERS / 16``.

Ports
-----

One clock, ``clk``, times every port. All inputs are sampled at its rising edge.

============== ===== ===== ====== ==========================================================
Port           Dir   Width Edge   Function
============== ===== ===== ====== ==========================================================
clk            in    1     north  clock, 983.04 MHz in functional mode, 100 MHz in scan shift
rst_n          in    1     north  synchronous reset, active low
west_valid     in    1     west   report stream in, one word per cycle while high
west_data      in    64    west   report stream word
east_valid     out   1     east   ``west_valid`` delayed by exactly 3 cycles
east_data      out   64    east   ``west_data`` delayed by exactly 3 cycles
carrier_id     in    2     north  strap: the carrier that this instance serves
slot_strobe    in    1     north  slot start; a strobe is a cycle in which it is high after a low cycle
grant_valid    out   1     north  a grant or status word is presented
grant_data     out   32    north  grant or status word
grant_ready    in    1     north  the consumer takes the word in this cycle when ``grant_valid`` is high too
scan_en        in    1     north  scan shift enable, held low in functional mode
scan_in        in    8     north  scan chain inputs
scan_out       out   8     north  scan chain outputs
============== ===== ===== ====== ==========================================================

``carrier_id`` must be static from before the reset ends. ``scan_in`` is ignored and ``scan_out`` is 0 while
``scan_en`` is low, in the RTL and in the stitched netlist.

Report stream
-------------

Repetition
~~~~~~~~~~

In every cycle, including every cycle of a reset and of the initialisation pass, ``east_valid`` and ``east_data`` equal
``west_valid`` and ``west_data`` of three cycles earlier. The three stream registers have no reset, so the east outputs
are unknown for the first three cycles after power-up. ``east_data`` follows ``west_data`` also while ``west_valid`` is
low.

Packets
~~~~~~~

A packet is one header word followed by its payload words, on consecutive cycles with ``west_valid`` high. Bit 63 is 1
in a header and 0 in every payload word. Header fields:

=========== ========================================================================
Bits        Field
=========== ========================================================================
63          1 (header)
62:61       carrier; a packet whose carrier differs from ``carrier_id`` is only repeated
60:58       type, below
57:51       user (channel estimate)
50:47       subband (channel estimate)
12:6        row count, 1 to 64 (conflict rows)
5:0         first row (conflict rows)
0           bank (bank select)
=========== ========================================================================

Other header bits are ignored.

===== ================= =============== ===========================================================================
Type  Packet            Payload words   Payload
===== ================= =============== ===========================================================================
0     channel estimate  64              word p is antenna port p: I in bits 15:0, Q in bits 31:16 (two's complement)
1     SE table          32              word w: SE entry 2w in bits 15:0, entry 2w+1 in bits 31:16
2     noise floor       1               bits 9:0, in log-power units
3     active mask       2               word 0 bits 39:0: users 0 to 39; word 1 bits 39:0: users 40 to 79
4     conflict rows     2 x row count   per row: bits 31:0 of the first word are row bits 31:0, of the second bits 63:32
5     bank select       0               header bit 0 is the conflict bank that the next slots use
6, 7  reserved          0               malformed
===== ================= =============== ===========================================================================

Payload bits not listed are ignored. Active-mask bits of users at or above ``NUM_USERS`` are ignored.

Errors
~~~~~~

Apart from headers that arrive while ``rst_n`` is low or in cycles 0 to 255 after a reset, which section `Dropped
packets`_ covers, the following count as malformed packets of this carrier and increment the malformed count:

* a reserved type,
* a channel estimate whose user is ``NUM_USERS`` or more,
* conflict rows whose first row plus row count exceeds 64, or whose row count is 0,
* a packet cut short, by a cycle with ``west_valid`` low or by a header before its last payload word, unless its header
  was dropped (see `Dropped packets`_).

A malformed packet has the following effect. A cut-short channel estimate writes nothing. A cut-short SE table or active
mask keeps the payload words that arrived, and a cut-short conflict-row packet keeps its complete rows. The other errors
write nothing. After any error the parser drops words until the next header. Payload words outside a packet are dropped
and not counted. A header that cuts a packet short starts a new packet.

Dropped packets
~~~~~~~~~~~~~~~

A packet of this carrier is dropped whole, and the dropped-packet count is incremented once at its header, when the
header arrives

* in cycles 1 to 255 after a reset (see `Reset and initialisation`_), whatever its type and fields, or
* as a conflict-row packet with a legal row range (a row count of 1 or more, first row plus row count at most 64)
  while a bank select is pending (see `Conflict table`_).

The payload words of a dropped packet are ignored: they write nothing, and cutting the packet short adds nothing to
the malformed count. A conflict-row header with an illegal range while a select is pending is malformed and increments
the malformed count only. A header while ``rst_n`` is low, or in cycle 0 after a reset, is dropped and counted nowhere.

Configuration registers
-----------------------

Configuration packets write shadow registers. The shadow SE table, noise floor and active mask are copied to the
registers that scheduling uses at an accepted strobe, but only when no SE-table, noise-floor or active-mask packet of
this carrier is partly received in that cycle. Otherwise the copy of all three waits for the next accepted strobe, so a
slot keeps the values of the last copy, and if such packets are partly received at every accepted strobe the copy never
happens. Every user in a slot is therefore scored with one table, one noise floor and one mask.

=================== ======================= ================= =====================================================
Register            Size                    Reset             Written by
=================== ======================= ================= =====================================================
SE table            64 x 16 bits, unsigned  all 0             SE-table packet, word by word
noise floor         10 bits                 0                 noise-floor packet
active mask         ``NUM_USERS`` bits      all 0             active-mask packet, word by word
conflict banks      2 x 64 rows x 64 bits   all 0             conflict-row packet, into the inactive bank
active bank         1 bit                   0                 bank select, at an accepted strobe
pending select      1 bit and a flag        no select pending bank-select packet
=================== ======================= ================= =====================================================

Conflict table
~~~~~~~~~~~~~~

Bit b of row r is 1 where beam b conflicts with beam r. The table need not be symmetric: the matcher reads the row of
the winner's beam. Conflict rows are written to the bank that is not active. A bank-select packet sets the pending
select, replacing any earlier pending value. At an accepted strobe with a select pending and no conflict row waiting to
be written, the active bank takes the pending value and the select is no longer pending. While a select is pending,
a conflict-row packet with a legal row range is dropped whole and increments the dropped count at its header; its
payload words are ignored, so it writes no row, and cutting it short adds no malformed count. One with an illegal range
(a row count of 0, or first row plus row count above 64) increments the malformed count only. The bank about to become
active is therefore never modified. The status word reports the bank that each slot used.

Channel estimates and profiles
------------------------------

A channel estimate for user u and subband s carries 64 samples x[p], port p = 8v + h, with v the vertical and h the
horizontal antenna index. The block computes the two-dimensional DFT Y[kv][kh] below, its log power, and keeps the
eight strongest beams as the profile of (u, s). Beam index b = 8 kv + kh.

Arithmetic
~~~~~~~~~~

Every value is a complex pair of signed integers. ``>>`` is an arithmetic shift (floor), and ``sat16`` clamps to
-32768 to 32767.

.. code-block:: text

   bfly(a, b) = ( sat16((a + b + 1) >> 1), sat16((a - b + 1) >> 1) )      for I and Q alike
   rnd(x)     = (x + 16384) >> 15
   tw(0, i, q) = (i, q)
   tw(1, i, q) = ( rnd((i + q) * 23170), rnd((q - i) * 23170) )
   tw(2, i, q) = (q, -i)
   tw(3, i, q) = ( rnd((q - i) * 23170), rnd(-(i + q) * 23170) )

   dft8(x[0..7]):
     for k in 0..3:              (x[k], t) = bfly(x[k], x[k+4]);   x[k+4] = tw(k, t)
     for h in 0, 4; k in 0..1:   (x[h+k], t) = bfly(x[h+k], x[h+k+2]);   x[h+k+2] = tw(2k, t)
     for j in 0, 2, 4, 6:        (x[j], x[j+1]) = bfly(x[j], x[j+1])
     X[bitrev3(n)] = x[n]  for n in 0..7

This is a decimation-in-frequency DFT with W = exp(-j 2 pi / 8), scaled by 1/8. Twiddle outputs can need 17 bits
(for example tw(1) of (32767, 32767) is (46339, 0), and tw(2) of (-32768, 0) is (0, 32768)). They are carried at 17
bits into the next butterfly, which saturates. Butterfly outputs and the DFT outputs are 16 bits.

The row transform is X[v][0..7] = dft8(x[8v + 0..7]) for each v. The column transform is
Y[0..7][kh] = dft8(X[0..7][kh]) for each kh.

Log power
~~~~~~~~~

P = I^2 + Q^2 of Y[kv][kh], an unsigned 32-bit value. For P = 0 the log power is L = 1. Otherwise e = floor(log2 P),
f is the five bits below the leading one of P (zero-filled when e < 5), and L = max(1, 32 e + f), from 1 to 1023. One
unit is 3/32 dB. A stored power of 0 therefore means that the user has no report for that subband.

Profile
~~~~~~~

The eight beams with the highest L form the profile, strongest first. Beam a ranks above beam b when L_a > L_b, or
L_a = L_b and a < b. Profile entry j (0 to 7) is {beam 6 bits, L 10 bits}. A later channel estimate for the same user
and subband replaces the profile. Scheduling uses entry 0: its beam is the user's beam and its L the user's power. The
initialisation pass clears every profile to beam 0 and L = 0.

Scheduling
----------

Slots
~~~~~

A strobe is accepted when the block is idle: the reset and the initialisation pass are over, the previous slot's
scheduling is finished, its status word has entered the grant FIFO (it need not have been taken) and its rate update
has ended. The grants of the new slot then queue behind any words still in the FIFO. A strobe that is not accepted is dropped and increments the
overrun count. At an accepted strobe, in this order: the configuration shadows are copied (see `Configuration
registers`_), a pending bank select is applied (see `Conflict table`_), the rate bank is swapped if an update has ended
since the last accepted strobe, the slot number is incremented (the first slot after reset is 0), and the served rate of
every user is cleared. Subbands 0 to 15 are then scheduled in order.

Scoring
~~~~~~~

For user u in subband s, with profile entry 0 {b, L}:

.. code-block:: text

   d        = L - noise_floor                       (signed)
   snr      = 0 if d <= 0 else min(63, d >> 3)
   se       = SE[snr]
   score    = (se * recip[u]) >> 16                 (upper 16 bits of the 32-bit product)
   eligible = active[u] and L != 0 and se != 0

A user with a score of 0 stays eligible. ``recip[u]`` is the reciprocal of the user's average rate, from the rate bank
that is active in the slot.

Matching
~~~~~~~~

Each subband starts with the eligible users of its scoring. Each round grants the eligible user with the highest score,
the lowest user index among equal scores, with its beam b_w. The round then makes ineligible every user v whose beam
b_v equals b_w, or for which bit b_v of conflict row b_w of the active bank is 1, and the winner itself. The subband
ends after 16 grants or when no user is eligible. The winner's served rate is increased by its se.

Rate history
~~~~~~~~~~~~

Each user has an average A[u] (26 bits, the average rate times 64) and a reciprocal recip[u] (16 bits). After the
slot's status word, the update computes, for every user:

.. code-block:: text

   A'     = A - (A >> 6) + served[u]
   recip' = 65535 if A' <= 262144 else floor(2^34 / A')

``served[u]`` is the sum of se over the user's grants in the slot (at most 16 x 65535). The new values are written to
the inactive rate bank, which becomes active at the next accepted strobe. A' fits 26 bits. recip' is the average's
reciprocal scaled by 2^28, so that a user served full-scale SE in every subband (an average of 2^20) still scores 255
at full SE, and a user whose average is 4096 or less has the saturated reciprocal. The initialisation pass sets A = 0
and recip = 65535 for every user.

Grant port
----------

Words are presented on ``grant_data`` with ``grant_valid`` high and held until a cycle in which ``grant_ready`` is also
high. ``grant_ready`` may change in any cycle. No word is lost or repeated: the matcher stalls while the grant FIFO
has no room.

Grant word, one for each grant, in grant order:

======= ============================================
Bits    Field
======= ============================================
31      0
30:27   subband
26:23   layer, 0 to 15 in grant order
22:16   user
15:10   beam
9:0     0
======= ============================================

Status word, one after the last grant of subband 15 of every accepted slot, also when the slot has no grants:

======= ==========================================================
Bits    Field
======= ==========================================================
31      1
30      conflict bank used in the slot
29:24   slot number, modulo 64
23:16   overrun count (dropped strobes), modulo 256
15:8    dropped-packet count, modulo 256
7:0     malformed-packet count, modulo 256
======= ==========================================================

The counts run from the reset and are taken when the status word enters the grant FIFO.

Reset and initialisation
------------------------

``rst_n`` is synchronous. Its minimum length is 4 cycles low. The reset reaches the logic through two register stages,
and every clock gate is opened by the reset, so 4 cycles clear every register, clock gate and handshake. The registers
take the reset at the second rising edge after the one at which ``rst_n`` is first sampled low. From the third, until
the initialisation pass ends:

* ``grant_valid`` is low and no grant word is offered,
* the parser takes no packet,
* strobes are not accepted,
* the stream is repeated east unchanged.

The initialisation pass starts when the reset ends and takes 256 cycles. It clears the profiles and the conflict banks
and sets the rate banks to their initial values. The counts and the slot number restart at 0. With cycle 0 the first
in which ``rst_n`` is sampled high again, a header of this carrier or a strobe at the pins

* while ``rst_n`` is low, or in cycle 0, is dropped and not counted,
* in cycles 1 to 255 is dropped and counted (dropped packets, overruns),
* in cycle 300 or later is taken.

Timing
------

``FIGURE slot_cycles`` counts from the cycle in which an accepted strobe is sampled high to the cycle in which the
slot's last grant word is taken, with ``grant_ready`` held high. It is at most 2,000.

Outcomes where requests meet
----------------------------

=================================== ====================================================================================
Requests                            Outcome
=================================== ====================================================================================
profile read and projection write   Scoring reads win. The write waits in a one-entry buffer, and the sequencer leaves
                                    the profile macros idle for one cycle before the next 16-cycle read burst, so no
                                    write waits more than 17 cycles and none is lost. Whether a slot sees a profile
                                    whose packet ends after its strobe is free.
conflict read and row write         The matcher read wins. A row waits in a one-row register and is written in the next
                                    free cycle. Rows arrive at most every second cycle and reads at most every fifth,
                                    so none is lost.
rate read and rate update           They never meet: scoring reads the active bank during scheduling, and the update
                                    runs after the status word and writes the inactive bank.
configuration and a slot            Shadowed, see `Configuration registers`_: a slot uses the values that were complete
                                    at its strobe, unless an SE-table, noise-floor or active-mask packet of this
                                    carrier is partly received at the strobe.
bank select and conflict rows       Rows are dropped while a select is pending, see `Conflict table`_.
strobe while busy                   Dropped and counted.
grant backpressure                  The matcher stalls; words are kept in order.
=================================== ====================================================================================

Predictable outcomes
~~~~~~~~~~~~~~~~~~~~

The reference model predicts the grant and status words from the input stream, strobes and resets, with their cycle
numbers, when the stimulus keeps to these rules. Outside them the outcome is still one of the above, but its timing is
the implementation's.

* A strobe comes 4,096 cycles or more after the previous accepted strobe, with ``grant_ready`` high in between, and is
  then accepted. A strobe less than 200 cycles after an accepted strobe is dropped and counted in that slot's status
  word. Strobes in between are avoided.
* A configuration packet whose last word is at the west pins 8 or more cycles before a strobe takes effect at it,
  unless an SE-table, noise-floor or active-mask packet of this carrier is partly received at the strobe; one that
  starts after the strobe does not.
* From 300 cycles before a strobe until 2,100 cycles after it, a channel estimate either repeats the data that its user
  and subband already hold or is for a user that is inactive in that slot. Such a profile takes effect at the next
  strobe at least 300 cycles after its packet ends.
* Packets that count as malformed or dropped arrive outside the window from 50 cycles before to 2,100 cycles after a
  strobe, or in a reset or initialisation pass.
* No header or strobe comes in cycles 256 to 299 after a reset, counted as above.
