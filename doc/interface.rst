Dungun-AIC interface
====================

``aic_top`` takes a mask swath as a stream of pixel pairs on ``pix_*`` and
returns one intensity value for each window position on ``img_*``, both on
the core clock ``clk``. A host sets the swath size, the scale and the kernel
set, and fills the kernel banks, through a register port on its own clock
``reg_clk``. Each clock has its own asynchronous reset. The tile
``aic_tile``, placed twelve times inside the top, has the ports given at the
end of this page. The arithmetic and the internal schedule are in the
specification, and the testbench is written from this page and the
specification alone.

Top ports
---------

Every output is driven straight from a flip-flop. An input reaches only flip-flop
data and enable pins, through at most an enable multiplexer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - mask pixel beat is offered
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat
   * - ``pix_data``
     - in
     - 32
     - ``clk``
     - two pixels, the first in [15:0]; a pixel is {imag[7:0], real[7:0]}, both signed
   * - ``img_valid``
     - out
     - 1
     - ``clk``
     - an intensity value is offered
   * - ``img_ready``
     - in
     - 1
     - ``clk``
     - the comparator takes the value
   * - ``img_data``
     - out
     - 16
     - ``clk``
     - intensity, unsigned
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 4.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - 32-bit word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - high for one cycle when a request completes
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in mode ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in test modes, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 27
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 27
     -
     - scan chain outputs

In mode ``func`` the testbench holds ``scan_en`` and ``test_mode`` at 0 and
``scan_in`` at any value. ``scan_out`` is not defined in mode ``func``.

Streams
-------

Both streams use the usual valid/ready rule: a beat is transferred on a rising
edge of ``clk`` where valid and ready are both high. Once ``img_valid`` is high
it stays high, with ``img_data`` unchanged, until the value is taken. The pixel
source may raise and drop ``pix_valid`` freely, and ``pix_ready`` may fall
without a transfer.

Mask pixels arrive in raster order, row by row, two pixels a beat, so a row of
``W`` pixels takes ``W/2`` beats. A swath of ``W`` by ``H`` pixels takes exactly
``W*H/2`` beats. ``pix_ready`` is low while no swath is running, after the last
beat of the swath, and while the core is in reset.

The block returns the ``(W - 7) * (H - 7)`` intensity values of the window
positions that lie wholly inside the swath, in raster order. Value ``(x, y)``
belongs to the window whose top left pixel is column ``x`` of row ``y``.
``img_valid`` is low while the core is in reset. The comparator may hold
``img_ready`` low for any time. The block never drops or repeats a value.

With ``pix_valid`` and ``img_ready`` held high, consecutive values of a swath
leave exactly 16 cycles apart (64/LANES cycles, LANES = 4), from the first
value of the swath to the last.

Pixels reach the line buffers in groups of four (columns ``4k`` to ``4k + 3``
of a row, or the last two of a row of ``4n + 2``), and the block fills window
``(x', y')``, the next in raster order, while it computes value ``(x, y)``.
While ``img_ready`` is held high from the START on, value ``(x, y)`` therefore
leaves no later than the latest of 64 cycles after the beat that completes the
group holding pixel ``(x' + 7, y' + 7)`` (the swath's last beat for its last
value), 16 cycles after the previous value, and 820 cycles of ``clk`` after the
rising edge of ``reg_clk`` at which the host sees the ``reg_ack`` of the START,
with both clocks at their rated periods.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and
holds all four unchanged until it sees ``reg_ack`` high on a rising edge of
``reg_clk``. ``reg_ack`` is high for exactly one cycle. In that cycle
``reg_rdata`` carries the read data of a read; after a write its value has no
meaning. The host lowers ``reg_req`` in the cycle after ``reg_ack``, or keeps it
high to present the next request, which the port then takes as new. The time
from request to acknowledge is not fixed. It is a few cycles of each clock when
the core is idle, and longer while the kernel set is loaded or a reset is in
progress.

Every request crosses to the core one at a time. Requests complete in the order
that they are made. A read returns the value that the register or bank word
holds when the core carries out the read.

Register map
------------

Addresses are 32-bit word addresses on ``reg_addr``. Unused bits of a register
read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``CONTROL``
     - W
     - bit 0 ``START``: writing 1 requests a swath; reads as 0
   * - 0x001
     - ``STATUS``
     - R
     - bit 0 ``RUNNING``, bit 1 ``LOADING``, bit 2 ``WIDTH_SET``, bit 3 ``HEIGHT_SET``
   * - 0x002
     - ``ERROR``
     - R, W1C
     - bit 0 ``WIDTH_ILLEGAL``, bit 1 ``HEIGHT_ILLEGAL``, bit 2 ``SHIFT_ILLEGAL``,
       bit 3 ``SET_ILLEGAL``, bit 4 ``START_REFUSED``, bit 5 ``ADDRESS_UNMAPPED``
   * - 0x004
     - ``WIDTH``
     - RW
     - [10:0] swath width W; legal values are even, 16 to 1,024
   * - 0x005
     - ``HEIGHT``
     - RW
     - [15:0] swath height H; legal values are 8 to 65,535
   * - 0x006
     - ``SHIFT``
     - RW
     - [5:0] output shift; legal values are 0 to 63
   * - 0x007
     - ``KERNEL_SET``
     - RW
     - [1:0] kernel set used by the next start; legal values are 0 to 3
   * - 0x008
     - ``SATURATED``
     - R
     - [25:0] number of intensity values of the current swath, or of the last
       one after it has ended, that were clamped to 65,535; [31:26] read as 0.
       Added in release 1.1
   * - 0x800 to 0xBFF
     - ``BANK0``
     - RW
     - kernel bank 0, word ``(addr - 0x800) >> 2``, 32-bit part ``addr[1:0]``
   * - 0xC00 to 0xFFF
     - ``BANK1``
     - RW
     - kernel bank 1, word ``(addr - 0xC00) >> 2``, 32-bit part ``addr[1:0]``

All registers reset to 0 on a core reset. The banks are not reset.

``SATURATED`` was added in release 1.1 by an ECO on the signed-off layout of
release 1.0.1. Release 1.0.1 has no such register and treats 0x008 as an
unmapped address, so a read of it sets ``ADDRESS_UNMAPPED`` and returns 0.

Legal values
   A write to ``WIDTH``, ``HEIGHT``, ``SHIFT`` or ``KERNEL_SET`` compares all 32
   bits of ``reg_wdata`` with the legal values. A legal value is taken and a write
   of ``WIDTH`` or ``HEIGHT`` sets ``WIDTH_SET`` or ``HEIGHT_SET``. An illegal
   value is not taken: the register keeps its old value and the matching error
   bit is set.

Errors
   Error bits stay set until the host writes 1 to them in ``ERROR``. Writing 0
   leaves a bit unchanged. A read or write of an address that the map does not
   list (0x003, 0x009 to 0x7FF) sets ``ADDRESS_UNMAPPED``; the read returns 0 and
   the write is dropped. A write to ``STATUS`` or ``SATURATED`` is dropped
   without error.

Start
   A write of 1 to ``START`` is accepted when ``RUNNING`` is 0 and both
   ``WIDTH_SET`` and ``HEIGHT_SET`` are 1. Otherwise it is refused: it is
   acknowledged as usual, ``START_REFUSED`` is set and nothing else changes. An
   accepted start takes working copies of ``WIDTH``, ``HEIGHT``, ``SHIFT`` and
   ``KERNEL_SET``, sets ``RUNNING`` and ``LOADING`` and clears ``SATURATED``.
   The swath uses only the working copies, so you may program the next swath
   while one runs. The core then copies the selected set from both banks into
   the tiles, which takes about 800 cycles, and clears ``LOADING``. Every
   accepted start makes this copy, so a swath always uses the current bank
   contents of its set. Pixels are accepted from the start on, and the first
   intensity value follows the copy.

End of a swath
   ``RUNNING`` falls in the cycle after the last intensity value of the swath
   is taken on the ``img`` stream. A read of ``STATUS`` that you make after
   that shows 0.

Saturated count
   A value counts in ``SATURATED`` when the rounding of the output stage
   (specification, Arithmetic) gives a result above 65,535, so that
   ``img_data`` is clamped to 65,535. A value that rounds to exactly 65,535
   does not count. Each value is counted once, by the end of the cycle before
   the first cycle in which it can be taken on the ``img`` stream. A read of
   ``SATURATED`` that the core carries out while ``RUNNING`` is 0 therefore
   includes every value of the last swath. Because requests complete in order,
   this holds for a read that you make right after a read of ``STATUS`` that
   shows ``RUNNING`` at 0, as long as no start is accepted in between. The
   count is cleared by an accepted start and by a core reset, and a
   register-port reset alone leaves it unchanged. A swath has at most
   66,641,976 values, so the 26-bit count never wraps. The counting cycle is
   given in the specification, section Saturated count.

Kernel banks
------------

Each bank word is 128 bits, and the register port sees it as four 32-bit parts,
part ``p`` being bits ``[32p+31:32p]``. A write of part 0, 1 or 2 goes to a
96-bit staging register that both banks share. A write of part 3 writes the
whole word, ``{reg_wdata, staging}``, to the addressed bank. To write a word,
write parts 0, 1 and 2 and then part 3. A read of any part reads the bank word
and returns that part; reads do not use the staging register. Each part keeps
its value until it is written again.

Set ``s`` (0 to 3) occupies words ``64s`` to ``64s + 48`` of each bank. Bank 0
holds kernels 0 to 5 and bank 1 kernels 6 to 11.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - ``64s + 8k + i``, ``k`` = 0 to 5, ``i`` = 0 to 7
     - row ``i`` of kernel ``k`` of the bank (kernel ``6b + k`` of the block for
       bank ``b``); coefficient ``h(i, j)`` in bits ``[16j+15:16j]`` as {imag[7:0],
       real[7:0]}, both signed
   * - ``64s + 48``
     - the six weights of the bank's kernels; kernel ``k`` in bits
       ``[16k+15:16k]``, unsigned; bits [127:96] are not used
   * - ``64s + 49`` to ``64s + 63``
     - not used by the block; free for the host

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is an
asynchronous input that passes a two-flop synchronizer in its own domain, on
assertion as well as on release, because no scan flip-flop of the library has
an asynchronous reset. Both clocks must run while either reset is low. While
both resets are high, either clock may run slower than its rated period or
stop, and the work that needs it waits.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 32 cycles of ``clk`` and 4 cycles of ``reg_clk``
     - the running swath, the line buffers' and FIFO's state, the tiles'
       pipelines, all registers of the map; not the banks
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk`` and 32 cycles of ``clk``
     - the register port's state; the core and its registers are untouched

Core reset alone
   A swath in progress is dropped. ``pix_ready`` and ``img_valid`` are low
   during the reset and until a new swath starts. A register request that the
   host makes during the core reset waits, without ``reg_ack``, and is carried
   out once the core is out of reset, against the reset values. A request that
   is in progress when ``rst_n`` falls is carried out before the reset, after
   it against the reset values, or both, and a read returns the data of the
   last of these. After the reset ``WIDTH_SET`` and ``HEIGHT_SET`` are 0, so a
   start is refused until both are written again.

Register-port reset alone
   The port drops the request in progress. It can still acknowledge that
   request in the first 4 cycles of ``reg_clk`` after ``reg_rst_n`` falls, so
   make no new request in those cycles. If the core had already taken that
   request, the core still carries it out, so a write may or may not have taken
   effect. After the reset the port takes no new request until the core has
   finished any request that it holds. The core and the swath go on
   undisturbed.

An access in the first cycle after a reset ends is legal. It waits until the
logic behind the port is ready.

Because each reset passes a synchronizer and the outputs come from registers,
the ports may still change for 6 cycles of ``clk`` after ``rst_n`` falls and
for 4 cycles of ``reg_clk`` after ``reg_rst_n`` falls. From then on until the
reset is released, ``pix_ready`` and ``img_valid`` are low after ``rst_n``
falls, and ``reg_ack`` after ``reg_rst_n`` falls. After ``rst_n`` falls,
``reg_ack`` can still complete a request that the core finished before its
reset, up to 4 cycles of ``clk`` and 3 cycles of ``reg_clk`` later.
``pix_ready`` falls in the cycle after the last beat of a swath is taken. The
staging register of the banks is undefined after either reset, so rewrite parts
0 to 2 before part 3.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - line-buffer read for the window and write of an input word, same buffer
       and cycle
     - the read goes first; the input stage holds the word and lowers
       ``pix_ready`` until the word is written. Not visible at the ports except
       as back-pressure
   * - input word ``w`` of row ``y + 8`` against the window's read of word ``w``
       of row ``y``, same buffer
     - the write waits until the read has been made
   * - window read of a word of the receiving row before it is written
     - the read, and the slots, wait for the write
   * - register-port bank access during the set copy (``LOADING`` = 1)
     - the access waits until the copy ends, then completes
   * - register-port bank write during a swath, after the copy
     - taken at once; it affects the next start only
   * - write of ``WIDTH``, ``HEIGHT``, ``SHIFT`` or ``KERNEL_SET`` during a swath
     - taken if legal; it applies from the next accepted start
   * - ``START`` during a swath
     - refused, ``START_REFUSED`` is set, the swath goes on
   * - two register requests
     - never meet: the port carries one at a time, in order
   * - ``img_ready`` low while values are in flight
     - values wait in the output FIFO; a slot starts only when the FIFO can take
       every value in flight, so nothing is lost

Tile ports
----------

``aic_tile`` is placed twelve times. The top drives every broadcast input from
flip-flops that see the same clock edge for every tile. The edges are those of
a tile placed R0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - north, middle
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low, from the top's reset pipeline
   * - ``bc_valid``
     - in
     - 1
     - north
     - high in every cycle of a slot
   * - ``bc_first``
     - in
     - 1
     - north
     - high in the first cycle of a slot
   * - ``bc_last``
     - in
     - 1
     - north
     - high in the last cycle of a slot
   * - ``bc_pix``
     - in
     - 64
     - north
     - pixel of lane ``l`` in bits ``[16l+15:16l]``
   * - ``bc_addr``
     - in
     - 24
     - north
     - coefficient entry of lane ``l`` in bits ``[6l+5:6l]``
   * - ``ld_we``
     - in
     - 1
     - north
     - load strobe, driven for this tile alone
   * - ``ld_addr``
     - in
     - 7
     - north
     - coefficient entry 0 to 63, or 64 for the weight
   * - ``ld_data``
     - in
     - 16
     - north
     - coefficient {imag, real} or weight
   * - ``sum_in_valid``
     - in
     - 1
     - west
     - the running sum is offered
   * - ``sum_in``
     - in
     - 49
     - west
     - running sum from the previous tile
   * - ``sum_out_valid``
     - out
     - 1
     - east
     - the running sum is offered
   * - ``sum_out``
     - out
     - 49
     - east
     - running sum to the next tile
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - north
     - two scan chains

The widths and the slot length above are those of LANES = 4. In general
``bc_pix`` is ``16 LANES`` bits, ``bc_addr`` is ``6 LANES`` bits and a slot is
``64 / LANES`` cycles.

Slot
   A slot is 16 consecutive cycles with ``bc_valid`` high, ``bc_first`` high in
   the first and ``bc_last`` high in the last. Slots may follow back to back.
   In cycle ``t`` of a slot, lane ``l`` gets one window pixel in ``bc_pix`` and
   the coefficient entry that multiplies it in ``bc_addr``. Over the slot each
   of the 64 entries is named once. The tile's field for the slot is the exact
   sum of the 64 complex products.

Term
   The tile rounds the field, squares its magnitude and multiplies by its
   weight (specification, Arithmetic). The term of a slot is held from cycle
   ``c + TERM_LATENCY`` until the next slot's term replaces it, where ``c`` is the
   cycle in which ``bc_last`` of the slot is high at the tile's inputs.
   ``TERM_LATENCY`` is 12 (``aic_pkg``).

Chain
   In every cycle ``sum_out_valid`` takes ``sum_in_valid``, and when
   ``sum_in_valid`` is high ``sum_out`` takes ``sum_in + term``. The top offers
   tile 0 a sum of 0 with ``sum_in_valid`` high for one cycle, exactly
   ``TERM_LATENCY`` cycles after the slot's ``bc_last`` reaches the tiles, so
   tile ``k`` adds the term in cycle ``c + TERM_LATENCY + k``, within the 16
   cycles that the term is held.

Load
   In a cycle with ``ld_we`` high the tile writes ``ld_data`` to coefficient
   entry ``ld_addr`` (0 to 63) or to its weight (64). Other addresses are
   ignored. The top loads only between swaths, never during a slot. A load
   must wait until the last slot's term is held (cycle ``c + 12``), because the
   weight is read until then. The first slot may start in the cycle after the
   last load.

Reset
   ``rst_n`` clears the slot control and both valid bits. The coefficients,
   the weight and the datapath registers have no reset, because each is loaded
   before it is used. The top holds the tile's ``rst_n`` low for at least 16
   cycles.
