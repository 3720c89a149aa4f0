Tislit-GRD interface
====================

This page says what is seen at the ports and registers of the slice and of its two partitions. A testbench
can be written from it alone, and the reference model follows it bit for bit. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.

Clocks and conventions
----------------------

``clk`` runs at 1.1 GHz (period 0.909 ns) and clocks everything except the APB bridge. ``pclk`` runs at 100 MHz,
asynchronous to ``clk``, and clocks only the APB bridge. ``pclk`` may be stopped between APB accesses, but it must
run while either reset is low. Every register samples on the rising edge. A valid/ready
transfer happens in a cycle where both valid and ready are high. Once valid is high it stays high, with its data
unchanged, until the transfer. Reserved input bits are ignored, and reserved output bits are zero.

Slice ports
-----------

================  =====  ======  ============================================================
Port              Width  Dir     Description
================  =====  ======  ============================================================
clk               1      in      main clock
rst_n             1      in      main reset, active low, asynchronous assertion
pclk              1      in      APB clock
presetn           1      in      APB reset, active low, asynchronous assertion
vis_valid         1      in      visibility link valid
vis_data          64     in      visibility word
vis_ready         1      out     visibility link ready, driven from a register
drain_valid       1      out     drain link valid, driven from a register
drain_data        512    out     one drain beat (eight grid cells)
drain_last        1      out     high on the last beat of a subtile
drain_ready       1      in      drain link ready
apb_psel          1      in      APB select
apb_penable       1      in      APB enable
apb_pwrite        1      in      APB write
apb_paddr         12     in      APB byte address; bits 1:0 are ignored
apb_pwdata        32     in      APB write data
apb_prdata        32     out     APB read data
apb_pready        1      out     APB ready
apb_pslverr       1      out     APB error, valid with ``apb_pready``
scan_en           1      in      scan shift enable
test_mode         1      in      test mode; bypasses the reset synchronizers
scan_in           29     in      scan chain inputs
scan_out          29     out     scan chain outputs
================  =====  ======  ============================================================

Scan chains at the slice ports are numbered as follows. Chains 0 to 19 belong to the lanes, five each
(``u_lane0`` has 0 to 4, ``u_lane1`` 5 to 9 and so on), chains 20 to 25 to ``u_merge``, chains 26 and 27 to the
top's own ``clk`` registers and chain 28 to the top's ``pclk`` registers. With ``scan_en`` low and ``test_mode``
low, ``scan_out`` is unused and its value is free.

Visibility word
---------------

=======  ==============================================================
Bits     Field
=======  ==============================================================
15:0     sample, real part, signed
31:16    sample, imaginary part, signed
36:32    cell column u in the subtile, 0 to 31
41:37    cell row v in the subtile, 0 to 31
43:42    oversampling phase in u, 0 to 3
45:44    oversampling phase in v, 0 to 3
48:46    w-plane, 0 to 7
49       end of run
50       end of subtile; also ends the run
63:51    reserved
=======  ==============================================================

A run is the sequence of visibilities up to and including one with bit 49 or bit 50 set. The run's cell and w-plane
are those of its first visibility. The cell and plane fields of later visibilities of the run are ignored. Every
visibility carries its own sample and phase. A subtile is the sequence of runs up to and including the one whose last
visibility has bit 50 set. A subtile can hold at most 65,535 run pieces (see below). Cells may arrive in any order.
Sorted input only makes runs longer.

Gridding arithmetic
-------------------

A kernel plane holds 1,024 taps. Tap ``t = 64 * (4 * pv + pu) + 8 * i + j`` is the weight for subgrid cell (i, j) at
oversampling phase (pu, pv). Row i runs 0 to 7 in v and column j runs 0 to 7 in u. A tap is 24 bits, the real part in
bits 11:0 and the imaginary part in bits 23:12, both signed.

For a visibility with sample ``s = sr + j si`` and a tap ``k = kr + j ki``, the product is
``pr = sr * kr - si * ki`` and ``pi = sr * ki + si * kr``, exact in 29 bits. Each part is rounded by
``q = (p + 4096) >> 13`` with an arithmetic shift, so q lies in -16,384 to 16,384. The subgrid cell (i, j) of a run
accumulates q over the run's visibilities in 18-bit signed two's complement.

The dispatcher cuts every run into pieces of seven visibilities, the last piece holding the rest, and each piece is gridded and flushed as a run
of its own. Seven values of at most 16,384 in magnitude always fit the 18-bit accumulator. (Eight do not: eight
samples of -32,768 - j32,768 on a tap of -2,048 - j2,048 give 8 x 16,384 = 131,072 in the imaginary part.) A piece has
the cell, plane and subtile of the run that it was cut from.

The merge adds each flushed subgrid into the grid of its subtile. Subgrid cell (i, j) of a piece at cell (u, v) lands
on grid row ``(v + i - 4) mod 32`` and grid column ``(u + j - 4) mod 32``. Each grid cell is 32-bit complex, and the
18-bit values are sign-extended and added modulo 2^32. A grid cell that no piece of the subtile touches drains as zero.

Drain beats
-----------

A subtile drains in 128 beats, in arrival order of the subtiles. Beat ``4 * r + g`` carries grid row r, columns
``8g`` to ``8g + 7``. Within the beat, column ``8g + c`` is in bits ``64c + 31 : 64c`` (real) and
``64c + 63 : 64c + 32`` (imaginary). ``drain_last`` is high on beat 127 alone. The drain is a plain valid/ready
source: while ``drain_ready`` is high and no flush is being added, beats of a finished subtile leave on consecutive
cycles.

Visibility link
---------------

``vis_ready`` falls within four ``clk`` cycles of ``rst_n`` asserting, stays low while ``clk`` logic is in reset,
rises within seven ``clk`` cycles after ``rst_n`` rises, and is then high whenever the input stage has room. Words
taken in the cycles between ``rst_n`` asserting and ``vis_ready`` falling are lost with the other data in flight and
are not counted in VISCNT. The input stage holds two words. Words are taken in order, and none is lost or repeated. The link stalls
while no lane can take the word at the head, while the dispatcher is disabled at a run boundary, and while a new
subtile waits for a free grid buffer. A word can be accepted in the first cycle in which ``vis_ready`` is high after
reset.

Lane choice
-----------

When a piece starts, the dispatcher picks a lane in one cycle. A lane is eligible when it has a queue credit. A
lane holds a plane when one of its two slots holds that plane or is being filled with it. A slot is free when no queued
or active piece uses it. A lane is idle when all eight credits are back and none of its slots is in use.

1. If an eligible lane holds the piece's plane, the piece goes to one of those lanes, in round-robin order, and uses
   that slot without a fill. The exception is rule 2.
2. If every eligible lane that holds the plane is not idle, another lane is idle, the fill bus is idle and that lane
   has a free slot, the piece goes to the idle lane instead and starts a fill. Among several idle lanes the
   round-robin order decides, and the slot is chosen as in rule 3. Without this rule, traffic on one plane
   settles on the lanes that were filled first, and a fourth lane is never used.
3. If no eligible lane holds the plane and the fill bus is idle, the piece goes to the next eligible lane with a
   free slot in round-robin order, and starts a fill. Within that lane an empty slot is preferred over one that holds
   another plane, and slot 0 over slot 1.
4. Otherwise the link stalls, and the choice is made again in the next cycle.

A single round-robin pointer serves every rule. It moves to the lane after the chosen one. Later visibilities of the
piece follow to the same lane, each one waiting for a credit there.

The plane that a piece reads is the plane as stored when the piece is dispatched. A plane write cannot change a slot
in use, because writes are accepted only while the slice is idle (see Registers).

Plane store and fills
---------------------

The eight planes lie in four 256 x 256 SRAMs, planes ``2k`` and ``2k + 1`` in SRAM k. Tap t of plane p is in SRAM
``p / 2``, word ``128 * (p mod 2) + t / 8``, bits ``32 * (t mod 8) + 23 : 32 * (t mod 8)``. The other bits of each
word are zero.

A fill copies one plane into one lane slot in 256 beats on consecutive cycles. Beat b carries taps ``4b`` to
``4b + 3``. One fill runs at a time. The SRAMs are read for a fill every other cycle, and APB accesses use the cycles
between. An APB read of a plane can therefore meet a fill of the same SRAM at any time, and both complete: the fill
is not delayed and the APB read returns the stored tap. An APB write cannot meet a fill, because writes are refused
while a fill runs.

Lane behaviour
--------------

A lane queues up to eight visibilities and returns a credit as each one leaves the queue. It grids one visibility in
32 cycles, reading two taps per cycle in the order ``t = 64 * phase + 2c`` and ``2c + 1`` for c = 0 to 31, so cycle c
touches cells (c / 4, 2 (c mod 4)) and (c / 4, 2 (c mod 4) + 1).

A piece that started a fill carries a refill mark. When the lane takes in such a piece's first visibility, it marks the
slot empty, and the slot becomes usable again when the fill's last beat is written. A piece never reads a slot that is
marked empty. After the last tap read of a piece, the lane sends a release for the piece's slot.

At the end of a piece the lane flushes the subgrid to the merge, row 0 first, one row every two cycles, and clears each
row as it is flushed. The flush of row i starts no earlier than 32 + 2i cycles after the first tap read of the
piece's last visibility. The lane asks for the flush early, and it may start the next piece's tap reads in the cycle
that the flush starts, so that a piece of n visibilities takes 32n cycles when the merge grants in time. A lane that is
not granted waits, and so does its next piece.

Merge behaviour
---------------

The merge adds flushes from the four lanes, one lane at a time. When no flush is in progress and lanes request, it
grants the next requesting lane in round-robin order. A flush is in progress from its grant until its row 7 has
arrived. Two lanes that request in the same cycle are therefore served one after the other, in round-robin order, and
neither row is lost.

Grid bank b (0 to 7) holds the columns with ``column mod 8 = b``, at word ``128 * buffer + 4 * row + column / 8``.
Each row of a flush touches each bank once. A bank reads in one cycle and writes the sum in the next. Each bank word has
a cleared bit. The first add into a cleared word writes the flushed value and clears the bit. A drain beat reads one
word from each bank and sends zero for any word whose cleared bit is set. When the last beat of a buffer has been read,
every cleared bit of that buffer is set.

A flush and a drain can meet on one bank. The flush has priority, and a drain read is issued only in a cycle that no
flush row uses. The drain then continues without losing or repeating a beat.

Subtile order
-------------

The dispatcher gives each piece the grid buffer of its subtile, starting with buffer 0 after reset and alternating at
each end of subtile. With the last visibility of a subtile it tells the merge the buffer and the number of pieces in the
subtile. The merge drains a buffer once it has been told the count and has added that many pieces, and it drains only
the older of the two buffers, so subtiles leave in the order in which they arrived. When the drain of a buffer ends,
the merge tells the dispatcher that the buffer is free. The first piece of a subtile waits until its buffer is free.

APB
---

The bridge is APB4 without ``pprot`` and ``pstrb``, with a 12-bit byte address. Every access is carried to the ``clk``
domain through a four-phase request and acknowledge, with address and data held stable, and it is completed there.
``apb_pready`` is low until the response returns, and high for one ``pclk`` cycle with ``apb_prdata`` and
``apb_pslverr``. The access phase lasts at most six ``pclk`` cycles. ``apb_prdata`` is zero for writes and for refused accesses.

Registers
---------

==========  =======  ====  ======  ====================================================================
Address     Name     Bits  Access  Description
==========  =======  ====  ======  ====================================================================
0x000       CTRL     0     RW      enable; reset 0
0x004       STATUS   0     RO      idle
0x004       STATUS   1     RO      a fill is running
0x004       STATUS   2     RO      dispatching is enabled (enable as it has taken effect)
0x008       PADDR    12:0  RW      plane tap address: plane in bits 12:10, tap in bits 9:0; reset 0
0x00C       PDATA    23:0  RW      tap at PADDR; PADDR then advances by one, wrapping at 8,192
0x010       VISCNT   31:0  RO      visibilities accepted on the link since reset, wrapping
0x014       RUNCNT   31:0  RO      pieces dispatched since reset, wrapping
0x018       FILLCNT  31:0  RO      fills started since reset, wrapping
0x01C       TILECNT  31:0  RO      subtiles whose last beat has been read from the grid, wrapping
==========  =======  ====  ======  ====================================================================

Unlisted bits read as zero and ignore writes. An access to an unlisted address, or a write to a read-only register,
ends with ``apb_pslverr`` high and changes nothing.

The slice is idle when every lane has all its credits back, no slot is in use, no fill runs and the dispatcher is
between runs. Visibilities held in the input stage and a grid buffer that is still open do not count, so a disable
followed by a plane load always succeeds once the runs already dispatched have finished.

Clearing CTRL.enable stops the dispatcher at the next run boundary (the end of an input run, not of a piece). A run in
progress is dispatched to its end, including its fills. Setting CTRL.enable takes effect at once.

A write to PDATA is accepted only while CTRL.enable is 0 and the slice is idle. An accepted write stores the tap,
marks every lane slot that holds that plane as empty, and advances PADDR. A refused write ends with ``apb_pslverr``
high and changes nothing, PADDR included. A read of PDATA is always accepted, returns the stored tap in bits 23:0 and
advances PADDR.

Partition ports
---------------

The lane (``grd_lane``) and the merge (``grd_merge``) see ``rst_n`` as a synchronous, active-low input that the top
drives from a register. Scan inputs are unused in the RTL and the scan outputs are tied low there. Scan is inserted
in the netlist.

Lane ports:

=============  =====  ===  ===============================================================
Port           Width  Dir  Description
=============  =====  ===  ===============================================================
clk            1      in   main clock
rst_n          1      in   synchronous reset, active low
vin_valid      1      in   a visibility for this lane
vin_sample     32     in   sample, as in the visibility word
vin_phase      4      in   {pv, pu}
vin_cell       10     in   {v, u} of the piece
vin_first      1      in   first visibility of a piece
vin_last       1      in   last visibility of a piece
vin_slot       1      in   the piece's slot, valid with ``vin_first``
vin_buffer     1      in   the piece's grid buffer, valid with ``vin_first``
vin_refill     1      in   the piece started a fill into its slot, valid with ``vin_first``
vin_credit     1      out  one-cycle pulse: a queue entry has been freed
vin_release    2      out  one-cycle pulse per slot: a piece has done its last tap read of that slot
fill_valid     1      in   a fill beat for this lane
fill_slot      1      in   slot being filled
fill_addr      8      in   beat number b
fill_data      96     in   taps 4b to 4b + 3, tap 4b + k in bits 24k + 23 : 24k
flush_req      1      out  a flush is waiting for a grant
flush_grant    1      in   one-cycle pulse: the flush may start
flush_valid    1      out  one flushed row, at most every other cycle, with the row's outputs held in the next cycle
flush_data     288    out  cells (i, 0) to (i, 7); cell j real in bits 36j + 17 : 36j, imaginary in 36j + 35 : 36j + 18
flush_origin   10     out  {v, u} of the piece
flush_row      3      out  row i
flush_buffer   1      out  grid buffer of the piece
scan_en        1      in   scan shift enable
scan_in        5      in   scan chain inputs
scan_out       5      out  scan chain outputs
=============  =====  ===  ===============================================================

Merge ports (k = 0 to 3):

=================  =====  ===  ===========================================================
Port               Width  Dir  Description
=================  =====  ===  ===========================================================
clk                1      in   main clock
rst_n              1      in   synchronous reset, active low
flushk_valid       1      in   a flushed row from lane k
flushk_data        288    in   as ``flush_data``
flushk_origin      10     in   as ``flush_origin``
flushk_row         3      in   as ``flush_row``
flushk_buffer      1      in   as ``flush_buffer``
flushk_req         1      in   lane k requests a flush
flushk_grant       1      out  one-cycle pulse to lane k
tile_close_valid   1      in   one-cycle pulse: a subtile has ended
tile_close_buffer  1      in   its buffer
tile_close_count   16     in   its number of pieces
tile_free_valid    1      out  one-cycle pulse: a buffer has drained
tile_free_buffer   1      out  that buffer
drain_valid        1      out  as at the slice
drain_data         512    out  as at the slice
drain_last         1      out  as at the slice
drain_ready        1      in   as at the slice
scan_en            1      in   scan shift enable
scan_in            6      in   scan chain inputs
scan_out           6      out  scan chain outputs
=================  =====  ===  ===========================================================

Between levels every signal is driven from a register on one side and taken into a register on the other, so
each crossing of a partition edge is one ``clk`` cycle.

Resets
------

``rst_n`` resets all ``clk`` logic: the input stage, the dispatcher, the registers, the fill engine, the lanes and
the merge. The plane store SRAMs keep their contents, the slot directory becomes empty, CTRL.enable becomes 0 and all
counters become 0. Data in flight is lost: visibilities in the input stage or the lanes, partial sums and undrained
subtiles. ``vis_ready`` and ``drain_valid`` fall within four ``clk`` cycles of ``rst_n`` asserting and stay low
during the reset. Beats sent before ``drain_valid`` falls are correct, and the subtile that they belong to is cut
short.

The APB bridge is not reset by ``rst_n``. It sees the reset through a synchronizer, from the second or third ``pclk``
edge after ``rst_n`` falls until the fourth or fifth ``pclk`` edge after ``rst_n`` rises, and passes no access to the
``clk`` domain in that time. Outside it, an access is passed at the ``pclk`` edge that starts its access phase, or one
edge later when its setup phase directly follows the previous access.

An access that has been passed and has not completed when the bridge sees the reset ends at the next ``pclk`` edge
with ``apb_pslverr`` high, so ``apb_pready`` rises at the third or fourth ``pclk`` edge after ``rst_n`` falls. An
access that is in flight when ``rst_n`` falls either completes normally before that or ends in this way. In both
cases it may have taken effect before the reset, and it has no effect after it.

An access that has not been passed when the bridge sees the reset waits for the reset to end. It is passed, and
completes normally, if the bridge sees the reset end at or before the third ``pclk`` edge after the edge that starts
its access phase. Otherwise it ends at the fourth such edge with ``apb_pslverr`` high and has no effect. An access
whose setup phase starts after ``rst_n`` has risen therefore completes normally.

``presetn`` resets the APB bridge alone. While it is low, ``apb_pready`` is low (it falls at once) and no access is
taken. An access cut off by ``presetn`` may or may not take effect in the ``clk`` domain. No ``clk`` register, the
enable included, changes because of ``presetn``, and traffic on the visibility and drain links goes on.

When both are low, both sets of effects apply, and an access cut off by them has no effect after ``rst_n`` rises.

================  =====================  ===============================================================
Reset             Minimum length         Reason
================  =====================  ===============================================================
rst_n             3 ``pclk`` cycles      The bridge sees the reset within three ``pclk`` cycles and then
                                         passes no access. The last access that it passed is therefore
                                         already high at the ``clk`` side's request synchronizer when
                                         the registers leave reset, and they ignore a request that is
                                         high at the release until it has dropped. In ``clk`` the
                                         reset needs four cycles: the synchronizer releases two cycles
                                         after the pin and three register stages bring the reset to
                                         every part, so every register gets at least four cycles of
                                         reset. Three ``pclk`` cycles are 33 ``clk`` cycles.
presetn           3 ``pclk`` cycles      The bridge's request must stay low until the ``clk`` side has
                                         seen it and dropped its acknowledge (at most eight ``clk``
                                         cycles), and the bridge's acknowledge synchronizer must have
                                         sampled that low before the first new request.
================  =====================  ===============================================================

Both resets assert asynchronously, so a pulse shorter than the minimum is still seen, but its effects are not
guaranteed. The first access after either reset ends may be issued in the first cycle after the release, and it is
completed normally once the logic behind it is ready.

Test mode
---------

With ``test_mode`` high, the reset synchronizers are bypassed and the reset pins drive the logic directly. The APB
bridge still sees ``rst_n`` through its two-flop synchronizer. With
``scan_en`` high, every scan register but the synchronizers shifts from its chain input toward its chain output on
each rising edge of its clock.
