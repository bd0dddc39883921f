.. ---------------------------------------------------------------------------
.. interface.rst: ports, registers and behaviour at the boundary
.. ---------------------------------------------------------------------------

=====================================
Komarno-RCP interface specification
=====================================

1 Function
==========

Komarno-RCP correlates eight receive channels of a PMCW radar against a
mismatch filter three code periods long, rotates each range bin by a
per-period Doppler phase, and streams the bins to the Doppler processor. The
block also carries the SoC's 256-bit data-cube bus from west to east through
two register stages. Everything below is seen at the ports of the top level
``komarno_rcp``, except section 13, which specifies the ports of the
correlator tile ``rcp_tile`` for integration of the hardened tile.

A code period has L chips, set by CODE_LEN to a multiple of 4 from 16 to
128. The filter has 3L taps. Output period P gives L range bins per enabled
channel, with bin k defined as

.. code-block:: text

   y[k] = sum over n = 0 .. 3L-1 of h[n] * x[P*L + k + n]

where x is the channel's received sample stream since the start of the run
and h the active filter. Output period P therefore needs input periods P to
P+3. The tile has LAGS = 6 range lags, so bins are computed in passes of six
bins. An output period takes Q = ceil(L/6) passes, and a pass lasts 3L/4 + 2
cycles at the ring (section 6.1).

2 Ports
=======

The top-level ports are listed below. Every port except the register port
and the resets is synchronous to ``clk_core``.

.. table:: Top-level ports

   ==================  =====  =====  ==========  ============================================
   Port                Dir    Width  Clock       Description
   ==================  =====  =====  ==========  ============================================
   clk_core            in     1                  Core clock, 833 ps
   clk_cfg             in     1                  Register port clock, 10 ns, asynchronous
   rst_core_n          in     1      async       Core reset, active low
   rst_cfg_n           in     1      async       Register port reset, active low
   in_valid            in     1      clk_core    Ingest beat valid
   in_ready            out    1      clk_core    Ingest beat accepted when both are high
   in_last             in     1      clk_core    Last chip of a code period
   in_data             in     128    clk_core    One sample of each channel
   pt_in_valid         in     1      clk_core    Pass-through beat valid, west side
   pt_in_data          in     256    clk_core    Pass-through data, west side
   pt_out_valid        out    1      clk_core    Pass-through beat valid, east side
   pt_out_data         out    256    clk_core    Pass-through data, east side
   out_valid           out    1      clk_core    Output beat valid
   out_ready           in     1      clk_core    Output beat taken when both are high
   out_last            out    1      clk_core    Last beat of an output period
   out_data            out    64     clk_core    Two range bins
   cfg_req             in     1      clk_cfg     Register request
   cfg_write           in     1      clk_cfg     1 for a write, 0 for a read
   cfg_addr            in     8      clk_cfg     Register address
   cfg_wdata           in     32     clk_cfg     Write data
   cfg_ack             out    1      clk_cfg     Register acknowledge
   cfg_rdata           out    32     clk_cfg     Read data while cfg_ack is high, else 0
   scan_en             in     1      static      Scan shift enable
   test_mode           in     1      static      Test mode, bypasses the reset synchronizers
   scan_in             in     20     clk_*       Scan chain inputs
   scan_out            out    20     clk_*       Scan chain outputs
   ==================  =====  =====  ==========  ============================================

In functional operation scan_en and test_mode are held at 0. Every output
except scan_out is driven from a flip-flop.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous to each other. The only signals that cross
between them are the register port's request, acknowledge, held request and
held read data, and the two resets.

.. table:: Clocks

   =========  ===========  ==========  =========================================
   Clock      Func period  Shift       Domain
   =========  ===========  ==========  =========================================
   clk_core   833 ps       5 ns        all logic except the register handshake
   clk_cfg    10 ns        5 ns        register port handshake
   =========  ===========  ==========  =========================================

Release 2.0 runs clk_core at 833 ps, against 943 ps up to release 1.3. Every
latency that this specification states is counted in clock cycles and is
unchanged.

clk_cfg may stop while cfg_req and cfg_ack are low and rst_cfg_n is high.

3.2 Resets
----------

Each reset is asserted asynchronously and released synchronously. Inside the
block the reset passes through a two-stage synchronizer and then through two
further plain flip-flops before any logic uses it, so both of its internal
edges are synchronous to the clock. Flip-flops therefore take their reset
values at the third rising clock edge after the reset pin falls, and the
fifth rising edge after the pin rises is the first that finds them out of
reset. Each tile's registered copy of the core reset adds one more cycle
inside the tile. Every flip-flop that has a reset uses it synchronously, and the reset is
ORed into every clock gate's enable so that gated flip-flops are reset too.

The minimum reset lengths below cover the synchronizer, the reset pipeline,
the registered copy of the core reset that each tile receives, and the clock
gates. Both clocks must run while a reset is low.

.. table:: Minimum reset lengths

   ==========  =================  =============================================
   Reset       Minimum low time   Clears
   ==========  =================  =============================================
   rst_core_n  8 clk_core cycles  all clk_core logic except the pass-through
   rst_cfg_n   4 clk_cfg cycles   the clk_cfg half of the register handshake
   ==========  =================  =============================================

The behaviour of each reset alone is as follows.

- **rst_core_n alone.** Every register returns to its reset value, including
  RUN, so ingest, the feeder, the tiles and the output stream stop and their
  contents are lost. in_ready and out_valid are 0 from the third rising edge
  of clk_core after rst_core_n falls until a run is started again. The pass-through stages are
  not reset and keep passing beats (section 11). A register request that
  arrives during a core reset is held, and is carried out after the core
  leaves reset. A request that the core has not acknowledged when its reset
  acts is carried out after the core leaves reset. A request that the core
  acknowledged before its reset completes normally and is carried out only
  once, because the core keeps its acknowledge through the reset until the
  request falls. It returns the read data that the core captured, because
  the held read data is not reset. The core takes no register request for 63
  clk_core cycles after it leaves reset, so the first request after a core
  reset is taken at the 68th clk_core edge after rst_core_n rises and then
  acknowledged as section 4.1 says. The held request on the clk_cfg side is
  not reset either, so a reset edge can never split it.
- **rst_cfg_n alone.** The clk_cfg half of the handshake returns to idle and
  cfg_ack and cfg_rdata go to 0. The core side is not reset. After the reset
  the clk_cfg side starts a new request only when the synchronized
  acknowledge from the core is low, so a request that the core was carrying
  out when rst_cfg_n fell is completed inside the core (a write takes effect)
  and its acknowledge is dropped without reaching cfg_ack. A TAP_DATA access
  that is still waiting for a swap when rst_cfg_n falls is completed by the
  core when the swap takes effect, and is never acknowledged. Whether a
  request interrupted by rst_cfg_n takes effect depends on whether the core
  had seen it, and the order is free. Software must repeat such a request.
  A request that cfg_req still holds when rst_cfg_n rises is taken as a new
  request.
- **Both together.** The outcome is the union of the two.

No port accepts a transfer while the logic behind it is in reset. in_ready is
0, out_valid is 0, and cfg_ack stays 0 until the request has been carried
out by a core that is out of reset. The one exception is a request that the
core acknowledged before its reset, whose cfg_ack can rise while the core is
in reset. An access in the first cycle after a reset
pin rises is therefore held off: in_ready remains 0 (RUN is 0 after reset),
and a register request is acknowledged only after both halves have left reset.

In test_mode the reset synchronizers are bypassed and the reset pins reach the
reset pipeline directly.

4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase request and acknowledge on clk_cfg. All
inputs are sampled on rising edges of clk_cfg.

1. The master drives cfg_write, cfg_addr and cfg_wdata and raises cfg_req.
   It must hold all four until cfg_ack is high.
2. The block carries out the access in the core and raises cfg_ack. For a
   read, cfg_rdata holds the register's value while cfg_ack is high. For a
   write, cfg_rdata is 0.
3. The master lowers cfg_req.
4. The block lowers cfg_ack. The master may raise cfg_req again only after
   cfg_ack is low.

The block samples cfg_write, cfg_addr and cfg_wdata once, in the cycle in
which it accepts cfg_req, and holds them in its own registers while the
request crosses to the core. From the clk_cfg edge that samples cfg_req to
the first edge that samples cfg_ack high takes four clk_cfg cycles, five
where a synchronizer takes one cycle more, and longer while a tap access
waits (section 10.4) or while the core is in reset. cfg_ack falls at the
edge that first samples cfg_req low. Only one request is in progress
at a time, so register accesses never meet each other.

4.2 Register map
----------------

Addresses are 8-bit register numbers. Unmapped addresses read 0 and ignore
writes. Reserved bits read 0 and ignore writes.

.. table:: Register map

   =======  ==========  ======  ============  ========================================
   Address  Name        Access  Reset         Description
   =======  ==========  ======  ============  ========================================
   0x00     CTRL        rw      0x00000000    Run control and tap swap request
   0x01     STATUS      ro/w1c  0x00000000    Run state and sticky errors
   0x02     CODE_LEN    rw      0x00000080    Chips per code period, L
   0x03     SHIFT       rw      0x00000000    Right shift of the correlator bins
   0x04     PHASE_INIT  rw      0x00000000    Doppler phase of output period 0
   0x05     PHASE_STEP  rw      0x00000000    Doppler phase step per output period
   0x06     CH_EN       rw      0x000000FF    Channel enables
   0x07     TAP_ADDR    rw      0x00000000    Word address in the inactive tap bank
   0x08     TAP_DATA    rw      undefined     Tap word at TAP_ADDR in the inactive bank
   =======  ==========  ======  ============  ========================================

The fields are given below.

.. table:: Register fields

   ==========  ======  ==========  =============================================================
   Register    Bits    Field       Description
   ==========  ======  ==========  =============================================================
   CTRL        0       RUN         1 starts a run, 0 stops it (section 10)
   CTRL        1       SWAP        Write 1 to request a tap bank swap; reads as SWAP_PENDING
   STATUS      0       BUSY        A run is in progress or its last beats are still leaving
   STATUS      1       FRAME_ERR   Sticky: in_last did not match CODE_LEN; write 1 to clear
   STATUS      2       SWAP_PEND   A tap bank swap has been requested and not yet taken effect
   STATUS      3       BANK        The active tap bank, 0 or 1
   STATUS      4       START_PEND  RUN was set while BUSY was set; the start waits (section 10.1)
   STATUS      5       CFG_ERR     Sticky: a write of CODE_LEN or SHIFT was ignored; write 1 to clear (since release 1.3)
   CODE_LEN    7:0     LEN         L; a write whose field is not a multiple of 4 from 16 to 128 is ignored
   SHIFT       3:0     SHIFT       Right shift S from 0 to 10; a write whose field is 11 to 15 is ignored
   PHASE_INIT  15:0    INIT        Phase of output period 0, in units of 2*pi/65536
   PHASE_STEP  15:0    STEP        Phase added for each following output period
   CH_EN       7:0     EN          Bit c enables channel c
   TAP_ADDR    7:0     ADDR        Word address; every TAP_DATA access increments it modulo 256
   TAP_DATA    31:0    TAPS        Taps 4*ADDR to 4*ADDR+3, tap 4*ADDR+i in bits 8i+7:8i
   ==========  ======  ==========  =============================================================

Writes of STATUS affect only FRAME_ERR and CFG_ERR, and each of bits 1 and 5
clears only its own flag. CODE_LEN, SHIFT, PHASE_INIT and
PHASE_STEP may be written at any time; a run samples them when it starts and
ignores later writes until the next start. CH_EN is sampled when the feeder
decides the first pass of each output period (section 10.3). A read of any register returns its current value, not the
value that a running run has sampled.

CFG_ERR (since release 1.3) is set in the clk_core cycle in which the core
carries out a write of CODE_LEN or SHIFT that it ignores, the cycle in which a
legal write would load the register, so it reads 1 from the acknowledge of that
write onwards. Legal writes, writes of other registers and reads never set it.
A write that sets it and a write of STATUS that clears it never meet, because
only one request is in progress at a time. The core reset clears it, and
rst_cfg_n alone leaves it unchanged. In release 1.2 and earlier bit 5 of STATUS
is reserved and reads 0. Release 1.3 added the flag to the routed layout in
metal alone; from release 2.0 it is a register of the RTL, with the same
behaviour.

5 Ingest stream
===============

5.1 Beats
---------

A beat is transferred in each clk_core cycle in which in_valid and in_ready
are both high. A beat carries chip number c of the current input period for
all eight channels at once. Channel n's sample occupies in_data[16n+15:16n],
with I in the low byte and Q in the high byte, both two's complement.
in_last is 1 on the beat that carries the last chip of an input period.
in_data and in_last are ignored while in_valid is 0. The source may change
or withdraw a beat that has not been transferred.

in_ready is 0 while no run is in progress (BUSY clear or a stop in progress).
During a run in_ready falls only when the block must wait for ring space
(section 5.3); in_ready is driven from a flip-flop, and the block holds two
beats in a skid buffer, so in_valid may stay high with new data in the cycle
after in_ready falls without loss.

5.2 Framing
-----------

A chip counter runs from 0 to L-1 within each input period, starting at 0
at the start of a run. The beat with in_last = 1 ends the input period, and
the next beat is chip 0 of the next period. A mismatch sets the sticky
FRAME_ERR and the block realigns as follows.

- in_last = 1 on chip c < L-1: the period ends after chip c. Chips c+1 to
  L-1 of that period are not written and hold stale samples, which can come
  from an earlier run because a start does not clear the SRAMs.
- in_last = 0 on chip L-1: the period ends after chip L-1 all the same, and
  the block keeps counting. A later in_last on a chip other than L-1 then
  realigns as in the first case.

5.3 Sample ring
---------------

Each channel's samples are written to its own two-port 128 x 64 SRAM, which
holds four slots of 32 words. Chip c of input period p is written to lane
c mod 4 (bits 16(c mod 4)+15 : 16(c mod 4)) of word 32*(p mod 4) + c/4 by a
masked write. Word w of input period p is complete when its last chip
(4w+3) has been written, or when the period ended early (section 5.2).

The feeder reads the ring in the index space of the output period P it is
working on. Word u of P's index space is word u mod (L/4) of input period
P + u div (L/4), and holds samples 4u to 4u+3 of that space, sample 4u+i in
lane i. The words that each pass reads are given in section 6.1. Two rules
order reads and writes, so a read and a write never meet on one word in one
cycle.

- **Rule 1, read after write.** Pass q of output period P makes its first
  read only when word floor((6q + v + 3L - 2)/4) of P's index space is
  complete, written in an earlier cycle. For a pass of six bins this is word
  b + 3L/4 + 1, the last word that the pass reads. For the last pass of a
  period it is word L-1, the last word of input period P+3.
- **Rule 2, write after read.** Word w of input period P+4 is written only
  after pass floor((2w+1)/3) of output period P has read word w of input
  period P, because the two words share an address. That pass is the last
  of P to read the word, and the read is always one of its two priming
  reads. Pass q therefore frees words b(q) to b(q+1)-1, one word for even q
  and two for odd q. The last pass frees words b(Q-1) to L/4-1, which are
  (v+o)/4 words, one or two.

Both rules are listed below at three code lengths, with b, o and v of each
pass as defined in section 6.1. Words are numbered in P's index space, and
the rule 1 word of a pass is the word that must be complete before its first
read.

.. table:: Ring rules at L = 16, 24 and 128

   ===  ================  ====  ===  ===  =============  ===========  ===========  ==========
   L    Pass q            b     o    v    Words read     Rule 1 word  Words freed  Zero lanes
   ===  ================  ====  ===  ===  =============  ===========  ===========  ==========
   16   0                 0     0    6    0 to 13        13           0            none
   16   1                 1     2    6    1 to 14        14           1, 2         none
   16   2                 3     0    4    3 to 15        15           3            word 16
   24   0                 0     0    6    0 to 19        19           0            none
   24   1                 1     2    6    1 to 20        20           1, 2         none
   24   2                 3     0    6    3 to 22        22           3            none
   24   3                 4     2    6    4 to 23        23           4, 5         none
   128  2k, k = 0 to 10   3k    0    6    3k to 3k+97    3k+97        3k           none
   128  2k+1, k = 0 to 9  3k+1  2    6    3k+1 to 3k+98  3k+98        3k+1, 3k+2   none
   128  21                31    2    2    31 to 127      127          31           word 128
   ===  ================  ====  ===  ===  =============  ===========  ===========  ==========

At L = 128 the last pass needs the same word as pass 20, because both end
their reads in word 127.

While rule 2 holds a beat back, that beat waits in the skid buffer, and
in_ready is 0 once the buffer is full. in_ready is 1 again at a fixed time
after the read that frees the ring word to which the oldest held beat is
written. Where the SRAM takes that read at rising edge n of clk_core, in_ready
is 1 from edge n+1, so edge n+2 is the first edge that accepts a beat, and the
held beat is written to the ring at edge n+2. The freeing read is one of the
two priming reads of the freeing pass (rule 2), so in_ready is 1 again in
cycle 0 of that pass where the beat's word is its word b, and in cycle 1
where it is word b+1. A beat that needs several words, such as the first
beat of an input period after an early in_last (section 5.2), waits for the
last of them, which is always the word it is written to. In a period with no
channel enabled the priming reads read no SRAM but keep their cycles, and the
rule holds from those cycles. A stop or a core reset during a wait leaves
in_ready at 0. No beat is ever dropped during a run.

6 Correlation
=============

6.1 Passes
----------

Output period P is computed in Q = ceil(L/6) passes. Pass q (0 to Q-1)
computes bins 6q to 6q+v-1 of every channel that was enabled at the start of
P, where v = min(6, L - 6q) is the number of valid bins of the pass. Only
the last pass of a period can have v below 6, and v is always 2, 4 or 6.
Bins at or beyond L are never output and take no credit.

Pass q starts in word b = floor(3q/2) of P's index space at lane o, which is
0 for even q and 2 for odd q, so that 6q = 4b + o. In cycle t (0 to 3L/4-1)
of the pass each channel uses taps 4t to 4t+3 and samples 6q+4t to 6q+4t+8
of P's index space, and lag l (0 to 5) accumulates h[4t+i] * x[6q+l+4t+i]
for i = 0 to 3. These nine samples lie in words b+t, b+t+1 and b+t+2,
starting at lane o of word b+t.

Every pass primes its own window. For each enabled channel the feeder reads
words b and b+1 in the two cycles before cycle 0 of the pass, and word
b+2+t in cycle t. A pass therefore makes 3L/4 + 2 reads and takes 3L/4 + 2
cycles at the ring. No further read is needed at a period boundary, after a
start, or where CH_EN adds a channel.

When v + o = 4 (for example at L = 16, 20, 28 and 128), the last pass of a
period would read word L of P's index space, which is word 0 of input period
P+4, in its last cycle. That read is never made. The feeder drives zero
lanes in its place, which reach only lags at or beyond v. No unknown value
therefore enters an accumulator, and the word, which shares its address with
input period P, is never read while ingest may write it.

Passes follow each other with no idle cycle while input is ahead and the
output stream has room. A pass gives E x v/2 beats, E being the number of
enabled channels, and the output stream carries one beat a cycle. At full
rate the bin FIFOs (section 8) let the ring run ahead of the output stream,
so the ring or the output stream is busy in every cycle, except in the two
cases below. Where every pass has six bins, passes start every
max(3L/4 + 2, 3E) cycles, and in general an output period takes
max(Q x (3L/4 + 2), E x L/2) cycles, except 45 cycles at L = 16 with five
channels and 74 at L = 20 with seven, where the credits of the bin FIFOs
(section 8) hold passes back. With L = 128 a pass takes 98 cycles and an
output period 22 passes, or 2,156 cycles. The periods at full rate with eight channels are listed below for
four code lengths.

.. table:: Cycles per output period at full rate, eight channels

   ===  ======  ==============  =================  =================
   L    Passes  Cycles at ring  Beats of a period  Cycles per period
   ===  ======  ==============  =================  =================
   16   3       42              64                 64
   20   4       68              80                 80
   24   4       80              96                 96
   128  22      2,156           512                2,156
   ===  ======  ==============  =================  =================

With out_ready high, the first beat of a run leaves 3L/4 + 20 clk_core
cycles after the edge that takes chip 7 of input period 3, the last beat that
its first pass needs.

A run with all channels disabled at the start of a period still steps
through that period's passes, to keep the ring moving, but produces no beats.

6.2 Arithmetic
--------------

Each bin's I and Q parts are computed separately from the sample's I and Q
parts and the real taps h[n], which are signed 8-bit. The sums are exact in
26 bits (3 x 128 products of at most 2^14 in magnitude). Each sum a is then
shifted right by S = SHIFT, rounded half to even and saturated:

.. code-block:: text

   f = floor(a / 2^S)                      (arithmetic shift)
   r = a - f * 2^S                         (0 .. 2^S - 1)
   if S > 0 and (r > 2^(S-1) or (r == 2^(S-1) and f is odd)): f = f + 1
   b = min(max(f, -32768), 32767)

The Doppler rotator then multiplies each bin b = bI + j bQ by the conjugate of
the phase p = cos + j sin of its output period (section 7):

.. code-block:: text

   zI = bI * cos + bQ * sin
   zQ = bQ * cos - bI * sin

and each of zI and zQ is rounded half to even at bit 11 (the same rule with
S = 11) and saturated to 16 bits. The products and sums are exact.

7 Doppler phase
===============

The phase of output period P is PHASE_INIT + P * PHASE_STEP, modulo 2^16,
where P counts output periods from the start of the run. Bits 15:14 of the
phase select the quadrant and bits 13:8 the index i into the quarter-wave
table T, and bits 7:0 are not used. T[i] = round(2048 sin(2 pi i / 256)).
The 64 entries are listed below, eight to a row.

.. code-block:: text

     i   +0    +1    +2    +3    +4    +5    +6    +7
     0     0    50   100   151   201   251   301   350
     8   400   449   498   546   595   642   690   737
    16   784   830   876   921   965  1009  1053  1096
    24  1138  1179  1220  1260  1299  1338  1375  1412
    32  1448  1483  1517  1551  1583  1615  1645  1674
    40  1703  1730  1757  1782  1806  1829  1851  1872
    48  1892  1911  1928  1945  1960  1974  1987  1998
    56  2009  2018  2026  2033  2038  2042  2046  2047

With C(i) = 2048 for i = 0 and T[64 - i] otherwise, the 13-bit Q1.11 cosine
and sine are as follows.

.. table:: Cosine and sine by quadrant

   ========  =======  =======
   Quadrant  cos      sin
   ========  =======  =======
   0         C(i)     T[i]
   1         -T[i]    C(i)
   2         -C(i)    -T[i]
   3         T[i]     -C(i)
   ========  =======  =======

The four axis phases give exact values (cos, sin) of (2048, 0), (0, 2048),
(-2048, 0) and (0, -2048), so a PHASE_STEP and PHASE_INIT of 0 make the
rotator an identity.

8 Output stream
===============

A beat is transferred in each clk_core cycle in which out_valid and out_ready
are both high. out_valid, out_last and out_data are held stable while
out_valid is high and out_ready is low.

A beat holds two consecutive bins of one channel, the even one in the low
half.

.. table:: Output beat

   =======  =================================
   Bits     Content
   =======  =================================
   15:0     I of bin 2m
   31:16    Q of bin 2m
   47:32    I of bin 2m+1
   63:48    Q of bin 2m+1
   =======  =================================

Bins of output period P leave pass by pass. Within pass q the channels that
were enabled at the start of P leave in ascending channel order, and each
gives v/2 beats: bins (6q, 6q+1), (6q+2, 6q+3) and (6q+4, 6q+5), stopping at
bin 6q+v-1. An output period with E enabled channels therefore has E x L/2
beats. out_last is 1 on the last beat of each output period, which is the
last beat of its last pass, and on the last beat of the last started pass of
a stopped run (section 10.2), and 0 on every other beat.

Back-pressure on out_ready never loses a bin. Each channel has a bin FIFO of
D beats. The feeder starts a pass only when every enabled channel has room
for the v/2 beats of that pass, reserves the room as the pass starts, and
gets it back as each beat leaves. A long stall of out_ready therefore stops
the passes, then the ring, and then in_ready falls. D = 9 is the smallest
depth at which a run with eight channels and out_ready held at 1 reaches the
full-rate period of section 6.1 at every code length from 16 to 128 (run
R14). A pass also waits while all eight of the collector's pass records are
taken. That happens only when the set of enabled channels changes at
several period boundaries during one long stall of out_ready.

The tile always delivers six bins a pass (section 13.2). Bins at or beyond
v are discarded before they reach the FIFO.

Behind the FIFOs the stream has an output register and a skid register, so
with out_ready held at 0 one enabled channel can hold D + 2 = 11 beats inside
the block before its passes stop.

9 Tap store
===========

The filter is held in two banks of 256 words, used ping-pong. The active bank
is read by the correlator. The register port reads and writes only the
inactive bank, through TAP_ADDR and TAP_DATA. A filter of 3L taps occupies
words 0 to 3L/4 - 1. Tap n is byte n mod 4 of word n div 4, as a signed 8-bit
value. Bank 0 is active after reset. The contents after reset are undefined,
and software must load the inactive bank and swap it in before a run.

10 Control
==========

10.1 Start
----------

A run starts when RUN is 1 and BUSY is 0: in the cycle after a write sets RUN
while BUSY is 0, or in the cycle after BUSY clears while a RUN write is
pending (START_PEND). The start clears the ring's counters (not the SRAM contents), the chip and
period counters and the pass counter, sets the phase to PHASE_INIT, samples CODE_LEN, SHIFT,
PHASE_INIT and PHASE_STEP, and sets BUSY. Writing RUN = 1 while a run is
already in progress has no effect. Writing RUN = 0 while START_PEND is set
cancels the pending start.

The first pass of a run starts once three input periods and two words have
been written (rule 1), so the first output period leaves about three input
periods after the input starts.

10.2 Stop
---------

Writing RUN = 0 during a run stops ingest and the start of new passes at once.
Beats held in the skid buffer are discarded. Whether such a beat sets
FRAME_ERR is free. Passes that have already started
finish, their bins leave, and the last beat of the last started pass carries
out_last, even where the output period is not complete. BUSY then clears. To
make this possible the last beat of every pass that is not the last of its
output period is held back until the next pass has started or the run has
stopped, so a stop between passes still ends the stream with out_last.

10.3 Channel enables
--------------------

CH_EN is sampled when the feeder decides the first pass of each output
period, three cycles before that pass's first read, and the set of enabled
channels then travels with each pass, so the bins of a pass
are those of the channels that were enabled when the pass started. Every
pass reads its own two priming words (section 6.1), so a channel that is
enabled at a period boundary after being disabled needs no extra read and
costs no cycle. A channel that is disabled at a boundary finishes its last
pass normally.

10.4 Tap swap
-------------

Writing SWAP = 1 sets SWAP_PEND. The swap takes effect when the feeder decides
the first pass of the next output period, two cycles before its first read, or at once while no pass is reading taps (no
run in progress, or after a stop once the last started pass has made its last
read). It then toggles BANK and clears SWAP_PEND. A second SWAP request while
SWAP_PEND is set has no further effect.

A TAP_DATA access while SWAP_PEND is set is held, and its cfg_ack waits,
until the swap has taken effect. It then accesses the newly inactive bank
(the formerly active one). While a run waits for input, such an access can
wait indefinitely, so software that must not wait polls SWAP_PEND first.

11 Pass-through bus
===================

pt_in_valid and pt_in_data appear on pt_out_valid and pt_out_data exactly two
clk_core cycles later. The two stages have no reset, so that a core reset
never drops the neighbours' beats: beats keep passing during rst_core_n.
After power-up, pt_out_valid is known two cycles after pt_in_valid is. The
data stages load only when their valid is 1, so pt_out_data holds the last
valid beat while pt_out_valid is 0.

12 Requests that meet
=====================

The cases in which two requests can meet on one address or resource are
listed below with their outcome.

.. table:: Outcomes where requests meet

   =====================================  ================================================================
   Case                                   Outcome
   =====================================  ================================================================
   Ring read and ingest write             Never on one word in one cycle (rules 1 and 2, section 5.3)
   Last pass reaching word L              No read; zero lanes go to the tiles instead (section 6.1)
   Tap read and register tap access       Never on one bank: the register port uses the inactive bank
   TAP_DATA access and pending swap       Held until the swap takes effect, then on the new inactive bank
   SWAP request in the two cycles before  Takes effect at the following period's first pass
   a period's first read
   SWAP request while SWAP_PEND is set    No further effect, one swap
   FRAME_ERR clear and a new frame error  The error wins, FRAME_ERR stays 1
   in the same cycle
   RUN set while BUSY is set              START_PEND; the start waits until BUSY clears
   RUN cleared while START_PEND is set    The pending start is cancelled
   CODE_LEN, SHIFT or PHASE_* written     Stored; used from the next start
   during a run
   CH_EN written during a run             Used from the next output period
   Register request during rst_core_n     Held; carried out after the core leaves reset
   Register request acknowledged just     Completed with the data captured before the reset, carried out
   before rst_core_n                      once (section 3.2)
   Register request during rst_cfg_n      Lost or carried out, the order is free (section 3.2)
   Ingest beat during rst_core_n          Not accepted, in_ready is 0
   Pass-through beat during rst_core_n    Passed on unchanged
   =====================================  ================================================================

13 Correlator tile
==================

13.1 Ports
----------

Each tile serves one channel. All ports are on clk_core. Inputs are
registered at the tile edge and outputs are driven from flip-flops, so each
side of a top-to-tile path has half the period.

.. table:: Tile ports

   ==========  ===  =====  ==========================================================
   Port        Dir  Width  Description
   ==========  ===  =====  ==========================================================
   clk_core    in   1      Core clock
   rst_n       in   1      Synchronous reset, active low
   scan_en     in   1      Scan shift enable
   test_mode   in   1      Test mode
   scan_in     in   2      Scan chain inputs
   scan_out    out  2      Scan chain outputs
   fd_enable   in   1      The cycle carries a word; opens the tile's clock for its edge
   fd_valid    in   1      A pass cycle
   fd_first    in   1      First cycle of a pass
   fd_last     in   1      Last cycle of a pass
   fd_offset   in   1      Lane of the pass's first sample in word b: 0 for lane 0, 1 for lane 2
   fd_sample   in   64     Sample word, sample 4u+i in bits 16i+15:16i (I low byte)
   fd_tap      in   32     Taps 4t to 4t+3, tap 4t+i in bits 8i+7:8i
   fd_cos      in   13     Cosine of the pass's phase, valid with fd_first
   fd_sin      in   13     Sine of the pass's phase, valid with fd_first
   fd_shift    in   4      Shift S, valid with fd_first
   bin_valid   out  1      bin_data holds a bin
   bin_data    out  32     I in bits 15:0, Q in bits 31:16
   ==========  ===  =====  ==========================================================

13.2 Sequence
-------------

The feeder drives one of three kinds of cycle at a tile's ports. fd_enable
is 1 in every cycle that carries a word, a priming read or a pass cycle, and
the tile shifts fd_sample into its window in each such cycle.

- **Priming read**: fd_enable = 1, fd_valid = 0 and fd_first = 0. The two
  word cycles before cycle 0 of pass q are its priming reads and carry words
  b and b+1 of the output period's index space (section 6.1).
- **Pass cycle t** of pass q: fd_enable = 1, fd_valid = 1, fd_first = 1 for
  t = 0 and fd_last = 1 for t = 3L/4-1. fd_sample holds word b+2+t, or zero
  lanes where section 6.1 says so, and fd_tap holds tap word t. The tile
  takes this word and the words of the two previous word cycles and uses the
  nine samples that start at lane 2 x fd_offset of the oldest of the three.
  fd_cos, fd_sin and fd_shift are sampled in cycle 0.
- **Idle**: fd_enable = 0, fd_valid = 0 and fd_first = 0.

fd_offset is 0 when the pass's samples start at lane 0 of word b and 1 when
they start at lane 2, which is the case for odd q. The feeder holds it from
the pass's first priming read through its last cycle.

After the last cycle of a pass the tile delivers six bins, lag 0 first, in
six consecutive cycles with bin_valid = 1, each shifted, rounded, saturated
and rotated as section 6.2 says, with the phase and shift sampled in that
pass's cycle 0. It delivers all six even where v is below 6. The latency
from fd_last to the first bin is fixed for a given netlist and is not
otherwise specified. A pass, its priming reads included, lasts at least 14
cycles, and passes may follow each other with no idle cycle.

bin_data changes only at an edge after which bin_valid is 1, and holds its
value while bin_valid is 0, so the bin wires stay still between passes. The
one exception is a reset. At the rising edge that follows the edge at which
rst_n is sampled 0, bin_data becomes 0 together with bin_valid, and it stays
0 until the first bin after the reset.

14 Test ports
=============

scan_in[2t+c] and scan_out[2t+c] are chain c of tile t, for t from 0 to 7 and
c of 0 or 1. scan_in[18:16] and scan_out[18:16] are the top's own clk_core
chains, and scan_in[19] and scan_out[19] its clk_cfg chain. Each chain holds
flip-flops of one clock only. The two asynchronously reset stages of each
reset synchronizer are not scanned, and the two plain stages after them are
on the chains of their clock. In shift mode scan_en and test_mode are 1, both clocks run at 5 ns,
and every clock gate is held open by scan_en.
