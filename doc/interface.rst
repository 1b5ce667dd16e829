Inverell-RJA Interface
======================

Inverell-RJA is seen from outside through three groups of pins: an AHB-Lite
slave on the fabric clock, a 192-bit valid/ready result link on the compute
clock, and the clock, reset and scan pins. This document gives everything
that is visible at those pins and in the registers, with the outcome of every
case where two requests meet on one address or resource.

1 Ports
-------

The ports are listed in the following table. Every port is a scalar or a
packed vector.

=================  =====  ====  ==========  ==========================================
Port               Dir    Bits  Clock       Function
=================  =====  ====  ==========  ==========================================
``clk_core``       in     1                 compute clock, 133.33 MHz
``clk_fabric``     in     1                 fabric clock, 50 MHz, asynchronous
``rst_core_n``     in     1     async       compute reset, active low
``rst_fabric_n``   in     1     clk_fabric  fabric reset (HRESETn), active low
``scan_en``        in     1                 scan shift enable
``scan_mode``      in     1                 scan test mode
``scan_in``        in     8                 scan chain inputs
``scan_out``       out    8                 scan chain outputs
``ahb_hsel``       in     1     clk_fabric  HSEL
``ahb_haddr``      in     14    clk_fabric  HADDR[13:0]
``ahb_htrans``     in     2     clk_fabric  HTRANS
``ahb_hwrite``     in     1     clk_fabric  HWRITE
``ahb_hsize``      in     3     clk_fabric  HSIZE
``ahb_hwdata``     in     32    clk_fabric  HWDATA
``ahb_hready``     in     1     clk_fabric  HREADY of the bus
``ahb_hreadyout``  out    1     clk_fabric  HREADYOUT of this slave
``ahb_hresp``      out    1     clk_fabric  HRESP (1 is ERROR)
``ahb_hrdata``     out    32    clk_fabric  HRDATA
``res_valid``      out    1     clk_core    result beat valid
``res_ready``      in     1     clk_core    accumulator ready
``res_last``       out    1     clk_core    second beat of an observation
``res_data``       out    192   clk_core    result beat
=================  =====  ====  ==========  ==========================================

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. HBURST and
HPROT are not ports because the slave needs neither.

2 Address map
-------------

The slave decodes HADDR[13:12] into four windows, as listed below. Only word
transfers (HSIZE = 2) at word-aligned addresses are accepted. Any other size
is answered with ERROR and has no effect.

===========  ================  ===========  ====================================
Window       Addresses         Side         Contents
===========  ================  ===========  ====================================
Registers    0x0000 - 0x0FFF   both         control, status and camera registers
Pose table   0x1000 - 0x1FFF   compute      128 keyframes, four 64-bit words each
Landmarks    0x2000 - 0x2FFF   compute      512 landmarks, one 64-bit word each
FIFO         0x3000 - 0x3FFF   fabric       observation FIFO, write only
===========  ================  ===========  ====================================

2.1 Registers
~~~~~~~~~~~~~

The registers are listed in the following table. Reserved bits read as 0 and
are ignored on writes. An address in the register window that the table does
not list is answered with ERROR. The registers on the fabric side answer with
no wait state. Those on the compute side are reached through the request and
acknowledge handshake and insert wait states (section 5.2).

=======  ==============  ====  ========  ==============================================
Offset   Name            Side  Access    Contents
=======  ==============  ====  ========  ==============================================
0x000    ``ID``          fab   RO        0x524A_0001 (writes are ignored)
0x004    ``CTRL``        core  RW        [0] ``run``: the dispatcher reads the FIFO
0x008    ``FIFO_STAT``   fab   RO/W1C    [6:0] free space in whole bursts (0 to 64),
                                         [8] sticky overflow (write 1 to clear),
                                         [16] FIFO clear in progress (section 6.2)
0x00C    ``OBS_DONE``    core  RO        observations sent on the result link, modulo 2^32
                                         (writes are ignored)
0x100+   ``CAM`` *c*     core  RW        camera *c* parameters, 0x20 apart (table 2.2)
=======  ==============  ====  ========  ==============================================

``CTRL``, ``OBS_DONE`` and the read side of every camera register are cleared
or kept as section 6 says.

2.2 Camera registers
~~~~~~~~~~~~~~~~~~~~

Each of the four cameras has six registers at 0x100 + 0x20 *c*. Their fields
are listed below. The formats are those of section 4.

=======  ============  ================================================================
Offset   Name          Fields
=======  ============  ================================================================
+0x00    ``FOCAL``     [15:0] fx, [31:16] fy, unsigned Q12.4
+0x04    ``CENTRE``    [15:0] cx, [31:16] cy, unsigned Q12.4
+0x08    ``RADIAL``    [15:0] k1, [31:16] k2, Q1.15
+0x0C    ``TANGENT``   [15:0] p1, [31:16] p2, Q1.15
+0x10    ``ROBUST``    [16:0] rscale, unsigned Q1.16 (1/delta for Huber, 1/c for Cauchy),
                       [31] ``cauchy`` (0 Huber, 1 Cauchy)
+0x14    ``MINDEPTH``  [18:0] minimum depth, unsigned Q9.10
=======  ============  ================================================================

2.3 Table words
~~~~~~~~~~~~~~~

Each table word is 64 bits wide and is written and read as two 32-bit halves.
Address bit 2 selects the half (0 is bits 31:0). A low-half write is held in a
write buffer on the fabric side and answered at once. The high-half write
sends the whole word {high, buffered low} to the compute side. A low-half read
fetches the whole word from the compute side, returns bits 31:0 and keeps
bits 63:32 in a read buffer. A high-half read returns the read buffer, with no
wait state. The buffers are shared by both tables.

Keyframe *k* (0 to 127) has four words at 0x1000 + 32 *k* + 8 *w*. It is
stored in bank ``u_pose0`` for even *k* and ``u_pose1`` for odd *k*, at bank
address 4 (*k* >> 1) + *w*. The words are laid out as follows.

====  =================================================================
Word  Bits
====  =================================================================
0     [15:0] r00, [31:16] r01, [47:32] r02, [63:48] r10
1     [15:0] r11, [31:16] r12, [47:32] r20, [63:48] r21
2     [15:0] r22, [35:16] tx, [55:36] ty, [63:56] reserved
3     [19:0] tz, [63:20] reserved
====  =================================================================

The rotation entries r *ij* are Q1.15 and the translation tx, ty, tz is
Q10.10. Landmark *l* (0 to 511) is one word at 0x2000 + 8 *l*, in bank
``u_lmk0`` for even *l* and ``u_lmk1`` for odd *l*, at bank address *l* >> 1.
Its bits are [19:0] px, [39:20] py, [59:40] pz, all Q10.10. Reserved bits are
stored as written and are ignored by the lanes.

3 Observations and the FIFO
---------------------------

3.1 Observation entry
~~~~~~~~~~~~~~~~~~~~~

An observation is one 64-bit FIFO entry, written as two beats into the FIFO
window. The low beat (HADDR[2] = 0) comes first. The fields are listed below.

==========  =========  ===================================================
Beat        Bits       Field
==========  =========  ===================================================
low         [15:0]     measured u, unsigned Q12.4
low         [31:16]    measured v, unsigned Q12.4
high        [8:0]      landmark index (0 to 511)
high        [15:9]     keyframe index (0 to 127)
high        [17:16]    camera number (0 to 3)
high        [31:18]    reserved, ignored
==========  =========  ===================================================

3.2 Writing the FIFO
~~~~~~~~~~~~~~~~~~~~

The FIFO holds 256 entries. The host writes it in bursts of eight beats (four
entries), usually INCR8, although any sequence of low and high beats is
accepted. ``FIFO_STAT`` reports the free space as floor(free entries / 4),
computed from the read pointer as synchronized into the fabric clock, so it
can be lower than the true space but never higher. A held low beat is not
counted. A host that writes a burst only when this figure is at least 1 never
overflows. The bitstream FIFO in An Implementation of a PCI Interface for
H.264/AVC Encoder (section 3.2) is more cautious: its master starts a burst
of eight only while the free space exceeds one burst.

Space is decided once per entry, on its low beat. The rules are these.

- A low beat that finds a free entry is answered OKAY, written into
  ``u_fifo_lo`` at the write pointer, and sets the held flag.
- A low beat that finds no free entry is answered with ERROR, sets the sticky
  overflow bit and clears the held flag.
- A high beat with the held flag set is answered OKAY, written into
  ``u_fifo_hi`` at the write pointer, advances the write pointer and clears
  the held flag. The entry becomes visible to the compute side only then.
- A high beat with the held flag clear is answered with ERROR and has no
  effect. This covers the high beat after a refused low beat and the high
  beat after a reset of either domain.
- A second low beat with the held flag set rewrites the held low half.
- Either reset, and every clear of the FIFO, clears the held flag.

FIFO writes have no wait state. While a clear is in progress (``FIFO_STAT``
bit 16, section 6.2), every FIFO beat is answered with ERROR and has no
effect, and the free space reads 0. A read in the FIFO window is answered
with ERROR and has no effect.

3.3 Reading the FIFO
~~~~~~~~~~~~~~~~~~~~

The dispatcher reads one entry for a lane a fixed lead before that lane's
next observation starts (section 5 of the specification), provided that
``CTRL.run`` is 1, the FIFO is not empty as seen through the synchronized
write pointer and the lane has a free operand record. Entries are read in the
order written. Which lane computes an observation is not visible at the ports.

Where F is the ``clk_fabric`` edge that ends the address phase of an entry's
high beat, the dispatcher can read the entry from the ``clk_core`` cycle that
starts at the third ``clk_core`` edge after ``clk_fabric`` edge F + 2 (one
``clk_core`` edge later where a synchronizer stage goes metastable).

4 Formats
---------

Every fixed-point value is a two's complement integer unless it is marked
unsigned. Qm.f has f fraction bits and m integer bits including the sign.
Unsigned Qm.f has m integer bits and no sign. Every narrowing of a result
rounds half to even, and a result outside its range is saturated to the
nearest end and sets a flag (section 5.3). The formats at the ports are
listed in the following table.

=======================  ===============  ======
Quantity                 Format           Bits
=======================  ===============  ======
position, translation    Q10.10           20
rotation entry           Q1.15            16
distortion k1 k2 p1 p2   Q1.15            16
pixel u, v               unsigned Q12.4   16
focal length, centre     unsigned Q12.4   16
residual                 Q12.4            16
weight                   unsigned Q0.16   16
robust scale             unsigned Q1.16   17
minimum depth            unsigned Q9.10   19
Jacobian mantissa        integer, x 2^e   16
block exponent e         signed integer   8
=======================  ===============  ======

5 Result link
-------------

5.1 Beats
~~~~~~~~~

Each observation leaves as two beats in consecutive cycles of ``clk_core``
while ``res_ready`` is high. A beat is transferred in a cycle where both
``res_valid`` and ``res_ready`` are high. ``res_last`` is high with beat 1.
``res_valid`` stays high and ``res_data`` stays unchanged until the beat is
taken. Beat 0 holds the 2x6 pose block as twelve 16-bit mantissas, entry *i*
at bits [16 *i* + 15 : 16 *i*], in the order below. Beat 1 is laid out in the
table after it.

=====  =============================================================
Entry  Pose block entry (u row first)
=====  =============================================================
0-2    du/drho1, du/drho2, du/drho3 (``Hu1`` to ``Hu3``)
3-5    du/dphi1, du/dphi2, du/dphi3 (``Ru1`` to ``Ru3``)
6-8    dv/drho1, dv/drho2, dv/drho3 (``Hv1`` to ``Hv3``)
9-11   dv/dphi1, dv/dphi2, dv/dphi3 (``Rv1`` to ``Rv3``)
=====  =============================================================

=============  =================================================================
Bits           Field of beat 1
=============  =================================================================
[95:0]         landmark block ``Lu1 Lu2 Lu3 Lv1 Lv2 Lv3``, 16 bits each, Lu1 lowest
[103:96]       pose block exponent
[111:104]      landmark block exponent
[127:112]      residual u, Q12.4
[143:128]      residual v, Q12.4
[159:144]      weight, unsigned Q0.16
[168:160]      landmark index
[175:169]      keyframe index
[177:176]      camera number
[178]          ``flag_depth``: depth below the minimum, weight is 0
[179]          ``flag_weight``: weight saturated, 0xFFFF stands for 1.0
[180]          ``flag_residual``: a residual saturated
[181]          ``flag_jacobian``: a Jacobian value or mantissa saturated
[182]          ``flag_internal``: an intermediate value saturated
[191:183]      zero
=============  =================================================================

A Jacobian entry equals its mantissa times 2 to the power of its block
exponent, as section 6.6 of the specification derives. The residual is the measured pixel minus
the projected pixel. The Jacobian blocks are those of the projected pixel.

5.2 Order of results
~~~~~~~~~~~~~~~~~~~~

Results leave in the order in which the lanes finish. Two observations taken
by one lane leave in the order read from the FIFO. Observations taken by
different lanes can leave in either order, so the accumulator must not rely
on the order. Each result carries its landmark, keyframe and camera numbers.
Both beats of one observation are never separated by a beat of another.

6 Resets
--------

6.1 Effect of each reset
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_fabric_n`` is the fabric's HRESETn. It is asserted asynchronously and
released synchronously to ``clk_fabric`` by the SoC, and it drives the fabric
logic directly, so the slave takes a transfer in the first cycle after the
release. ``rst_core_n`` is asserted asynchronously and released through a
two-stage reset synchronizer on ``clk_core``. Neither reset clears the FIFO
or the handshake of the other domain directly. Each one asks for a clear of
the FIFO, which a handshake between the domains then carries out (section
6.2), so the outcome does not depend on the ratio of the clocks, and either
clock can be slow or stopped during the other domain's reset. What each reset
clears is listed in the following table.

=========================================  ==============  ==============
State                                      rst_fabric_n    rst_core_n
=========================================  ==============  ==============
AHB slave state, buffers, held flag        cleared         cleared by the
                                                           clear sequence
Overflow bit of ``FIFO_STAT``              cleared         kept
FIFO write and read pointers, and their    cleared by the  cleared by the
synchronizers (the FIFO is emptied)        clear sequence  clear sequence
Register and table handshake (both sides)  cleared         cleared
Dispatcher                                 kept            cleared
``CTRL.run``, ``OBS_DONE``                 kept            cleared
Lanes, fetch, bank arbiter, output queue   kept            cleared
(results in flight)
Result link (``res_valid`` low)            kept            cleared
Camera registers                           kept            kept
Pose and landmark tables, FIFO contents    kept            kept
=========================================  ==============  ==============

After ``rst_fabric_n`` alone, the results of observations that the
dispatcher read from the FIFO before the clear reached the compute side
leave normally, each exactly once. Observations still in the FIFO are
discarded. After ``rst_core_n``, no result of an observation read before the
reset leaves. The camera registers and the tables have no reset and hold
unknown values after power-up until the host writes them.

A table write that reached the compute side before the reset or the clear is
performed completely or not at all, and no other table word changes. The
table banks' control and address pins are driven from registers that a reset
clears only at a clock edge of their own domain, and whose inputs change only
at clock edges. The read enable of the FIFO macros falls when the compute
reset is asserted, between edges, which is harmless because the clear then
empties the FIFO.

6.2 Clear sequence
~~~~~~~~~~~~~~~~~~

A clear is wanted from the moment either reset pin is asserted. The
sequence is a four-phase handshake, a clear request from the fabric side and
an acknowledge from the compute side, each crossing on a two-stage
synchronizer. ``rst_fabric_n`` raises the request asynchronously and holds
it up until the release. ``rst_core_n`` sets a flag on the compute side,
asynchronously, which stays set until the compute side has taken a request,
and which reaches the fabric side through a synchronizer and raises the
request there. A reset that the other clock never samples therefore still
empties the FIFO once that clock runs.

1. With the handshake idle, the fabric side raises the request if the
   compute side's flag is set, or holds it up through its own reset. From
   then on it holds its synchronizer of the read pointer, reports no free
   space and accepts no FIFO beat.
2. The compute side, out of reset, takes the request. From the first edge at
   which it sees the request (or its own flag) it holds its synchronizer of
   the write pointer and offers no entry to the dispatcher. It then clears
   its read pointer and the Gray copy of it, clears its flag and raises the
   acknowledge. From the second edge after the first it holds the register
   and table port idle, which cancels the compute half of any access still
   in progress.
3. The fabric side, on the acknowledge, clears its write pointer and the Gray
   copy, the free count and the held flag, and drops the request.
4. The compute side drops the acknowledge. It releases its synchronizer and
   offers entries again from the third edge after that.
5. The fabric side, on the falling acknowledge, releases its synchronizer
   and reports space and accepts beats from the fourth edge after that.

No reset lets the request fall toward idle: the fabric reset holds it up,
and only the fabric side's own step 3 drops it. The compute reset drops the
acknowledge and clears the compute side's synchronizer of the request, but
its flag keeps the compute side holding until it takes a request that it
sees after its release, so a low acknowledge never ends a sequence early.
A reset in any phase therefore runs the sequence again, and a slow or
stopped clock lengthens the sequence and never ends it early.

A reset pulse on one side, with the other side's clock slow or stopped, can
pair a level with the other side's answer to an earlier request: the fabric
side can take an acknowledge still high from the compute side's last clear
as the answer to the request of its own reset, and the compute side can
take a request still seen high after the fabric side dropped it. The
sequence then takes one of the following orders besides steps 1 to 5.

========  =================================================================
Order     Event
========  =================================================================
A         The fabric side clears its write pointer (step 3) while the
          compute side has released its hold
B         The compute side clears its read pointer copy (step 2) while the
          fabric side has released its hold
C         The compute side releases its hold (step 4) before the fabric
          side has answered its last clear
D         The fabric side sees both resets, its copy of ``rst_core_n``
          still low from a compute reset that it sampled late, and resets
          its write pointer while the compute side has released its hold
========  =================================================================

In each order the side that clears changes nothing that the other side has
sampled or is sampling. In order A the compute side's synchronizer of the
write pointer reads 0 in both stages, from before the clear until the edge
after it, and its read pointer and Gray copy are 0. The write pointer and
its Gray copy can themselves be non-zero: they count beats taken before the
fabric reset whose request the clear answers, which the clear discards as a
fabric reset must. In order B the read pointer, its Gray copy and both
stages of the fabric side's synchronizer are already 0, and in order D the
write pointer, its Gray copy and the read pointer. For order C, a compute
side that has popped an entry since the last clear of the write pointer and
has then held again does not release its hold before the next clear, and
while nothing has been popped since that clear the read pointer copy that
the fabric side samples is 0. These statements are proved for any clock
ratio and any reset timing (Inverell-RJA FIFO Clear Proof, sections 1.1
and 3.1).

6.3 Access during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_fabric_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
OKAY, and no transfer is accepted. A transfer that the fabric reset
interrupts is abandoned by the master, which the same HRESETn resets, and the
clear sequence cancels its compute half.

``FIFO_STAT`` bit 16 is 1 from the first ``clk_fabric`` edge at which the
fabric side sees a clear wanted until it accepts beats again (step 5), and
from the first edge after the release of ``rst_fabric_n``. While it is 1,
every access that needs the compute side or the FIFO (registers on the
compute side, both tables and FIFO writes) is answered with a two-cycle
ERROR response and has no effect, and the free space in ``FIFO_STAT``
reads 0. A register or table access already waiting on the handshake when a
compute reset is seen ends with ERROR the same way. Fabric-side registers (``ID`` and
``FIFO_STAT``) answer normally, from the first cycle after the release. A
host that waits for bit 16 to read 0 before it writes the FIFO or reaches
the compute side gets no ERROR from a reset of the fabric side.

The fabric side sees a compute reset through a synchronizer, 2 to 3
``clk_fabric`` edges after the compute side's flag is set, or after
``clk_fabric`` starts again where it was stopped across the compute reset.
Until then bit 16 can read 0, and beats accepted in those edges belong to
the FIFO that the clear then empties, as every entry written before the
compute reset does.

With both clocks running at their stated periods, bit 16 falls and the FIFO
accepts its first beat at most 13 ``clk_fabric`` edges and 9 ``clk_core``
edges after the later release of the last reset, 328 ns at the nominal
periods. Where that reset met a sequence already running, it is served by
the running sequence or by a further one, so the bound is twice that,
656 ns. The compute side accepts a request and offers entries before the
fabric side, so the first observation written after bit 16 falls is read
normally. While either clock is slow or stopped, the sequence waits for it.

6.4 Minimum reset length
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must stay asserted for at least 5 cycles of ``clk_fabric``
(100 ns). ``rst_core_n`` must in addition span at least 4 rising edges of
``clk_core``, because the bank ports and the register and table port take the
compute reset at a clock edge of their own. Neither reset needs the other domain's clock to run.

7 Requests that meet
--------------------

Where two requests meet on one address or resource, the outcome is given in
the following table.

=============================================  ================================================
Case                                           Outcome
=============================================  ================================================
Both lanes request one table bank in one       The lane that lost the last conflict wins; the
cycle                                          other stalls by the cycles lost
Host access and a lane fetch on one bank       The host waits for a cycle in which the bank is
                                               idle; a lane fetch leaves one at least every 8
                                               cycles
Host write to a keyframe that a lane is        The four words of one fetch are read in
fetching                                       consecutive bank cycles with no host access
                                               between them, so the lane sees all old or all
                                               new words; which one is free
Host write to a landmark that a lane is        The lane reads the old or the new word; which
fetching                                       one is free
Camera register write while observations of    An observation uses the parameters as they were
that camera are in flight                      when it was dispatched; observations dispatched
                                               after the handshake completes use the new ones
FIFO full                                      Low beat gets ERROR, sets overflow (section 3.2)
FIFO empty                                     The lane's next observation slot stays empty;
                                               no result, no stall
Both lanes finish with room for one            Lane 1 yields and stalls; lane 0 goes first
observation in the output queue
``res_ready`` low                              Results wait in the output queue; when it has no
                                               room the lanes stall
Fabric reset during a FIFO write, read or      Section 6; the held flag is cleared, no partial
handshake                                      entry is ever read, the compute half of the
                                               access is cancelled
Compute reset during a FIFO write, read or     Section 6; the waiting transfer gets ERROR
handshake
A reset during a clear sequence, with either   Section 6.2; the sequence completes and runs
clock slow or stopped                          again, no stale entry is read
Access in the first cycle after a reset        ``ID`` and ``FIFO_STAT`` answer OKAY; others
                                               get ERROR until ``FIFO_STAT`` bit 16 falls
=============================================  ================================================

8 Handshake timing
------------------

A compute-side register or table access holds HREADYOUT low from its data
phase until the acknowledge returns through the synchronizer: about 2
``clk_fabric`` cycles for the request to cross, up to 9 ``clk_core`` cycles
for a bank cycle, and 2 ``clk_fabric`` cycles for the acknowledge. At the
stated periods HREADYOUT stays low for at most 16 ``clk_fabric`` cycles. An
ERROR response takes two cycles, with HREADYOUT low in the first, as AHB-Lite
requires.
