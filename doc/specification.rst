Dungun-AIC specification
========================

Dungun-AIC forms the partially coherent aerial image of a rendered mask swath
as a sum of coherent systems. For every output position it correlates the
8 x 8 mask window with twelve complex eigenkernels, takes the squared magnitude
of each field, weights it and sums the twelve results. It is an ASAP7 hard
macro with a core clock of 1.06 GHz (943 ps). The block has two levels: the
tile ``aic_tile``, hardened once and placed twelve times, and the top
``aic_top``, which holds the tiles, ten SRAMs and the control logic.

The ports, the register map, the handshakes and the resets as seen from
outside are given in the interface description. This document gives the
function, the arithmetic, the schedule, the floorplan and the clocking, and
settles the behaviour that the interface description relies on.

Function
--------

A swath is ``W`` pixels wide and ``H`` rows high. Pixel ``m(r, c)`` of row
``r`` and column ``c`` is complex, with signed 8-bit real and imaginary parts.
Kernel ``k`` (0 to 11) has 64 complex coefficients ``h(k, i, j)``, ``i`` and
``j`` from 0 to 7, with signed 8-bit parts, and an unsigned 16-bit weight
``w(k)``. For every position ``(x, y)`` with ``0 <= x <= W - 8`` and
``0 <= y <= H - 8`` the block computes

.. code-block:: text

   F(k, x, y) = sum over i, j of h(k, i, j) * m(y + i, x + j)
   I(x, y)    = sum over k of w(k) * |round7(F(k, x, y))|^2
   out(x, y)  = min(65535, round_shift(I(x, y), SHIFT))

The window is correlated, not flipped. Coefficient ``h(k, i, j)`` is stored at
entry ``8i + j`` of tile ``k``. Outputs leave in raster order, ``x`` fastest.

Arithmetic
----------

Every product and sum is exact. Rounding happens at two places only.

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Rule
   * - product, real ``ac - bd`` and imaginary ``ad + bc``
     - 17 bits signed
     - exact; ``ad + bc`` reaches +32,768 at ``a = b = c = d = -128``
   * - field ``F``, real and imaginary
     - 23 bits signed
     - exact sum of 64 products
   * - rounded field ``round7(F)``
     - 16 bits signed
     - ``F / 128`` rounded to the nearest integer, ties to even
   * - power
     - 29 bits unsigned
     - ``re^2 + im^2`` of the rounded field, at most 534,777,856
   * - weighted term
     - 45 bits unsigned
     - power times ``w(k)``
   * - running sum ``I``
     - 49 bits unsigned
     - sum of the twelve terms
   * - output
     - 16 bits unsigned
     - ``round_shift(I, SHIFT)`` is ``I / 2^SHIFT`` rounded to the nearest
       integer, ties to even, then saturated to 65,535

``round7`` cannot overflow. The largest field magnitude is 64 x 32,768 =
2,097,152, which rounds to 16,384. For ``round_shift`` with ``SHIFT = 0`` the
sum passes unchanged. The rounding bit is bit ``SHIFT - 1`` of ``I`` and the
sticky bits are the bits below it. The result is incremented when the
rounding bit is 1 and either a sticky bit or the lowest kept bit is 1.

The Python model ``model/aic_model.py`` is the bit-exact reference of these
rules, and its self-test holds worked cases of both roundings and of
saturation.

Schedule
--------

Slot
   The tiles compute one output position in a slot of 64/LANES cycles. LANES
   is 4, so a slot is 16 cycles and the block delivers one value every 16
   cycles. LANES = 2 would give 32 cycles and was not chosen (see Sizes).
   Slots run back to back while the window is ready and the output FIFO has
   room for every value in flight.

Window register file
   The top holds the 8 x 8 window as 64 pixels of 16 bits in flip-flops. Physical
   row ``r`` holds image rows with ``row mod 8 = r``, and physical column ``c``
   holds image columns with ``column mod 8 = c``. The window of position
   ``(x, y)`` therefore has its oldest row at ``row_head = y mod 8`` and its
   oldest column at ``col_head = x mod 8``. A step to the next column writes one
   new column and moves nothing.

Broadcast
   In cycle ``t`` of a slot, lane ``l`` receives physical pixel
   ``p = LANES t + l``, at ``prow = p / 8`` and ``pcol = p mod 8``, together with
   its coefficient entry
   ``8 ((prow - row_head) mod 8) + ((pcol - col_head) mod 8)``. Physical row
   ``r`` is therefore read in cycles ``2r`` and ``2r + 1`` of a slot, and may be
   rewritten from cycle ``2r + 2`` on. The pixels, the entries and the slot
   control reach every tile from one set of top registers.

Line buffers
   Eight line buffers of 256 words by 64 bits form a circle of rows. Row ``r``
   is kept in buffer ``r mod 8``, four pixels a word, pixel ``c`` of the row in
   word ``c / 4`` at bits ``[16 (c mod 4) + 15 : 16 (c mod 4)]``. Every row
   starts at word 0, so a row of ``4n + 2`` pixels ends with a half-filled word.
   Row ``y + 8`` is written into the buffer of row ``y`` word by word. Word
   ``w`` of the receiving row is written only after the window loader has read
   word ``w`` of row ``y``, and the loader reads a word of the receiving row only
   after it has been written. Each row is received once, and the seven other
   rows of a window are reused from the buffers.

Window loader
   The SRAM's read data is valid for one cycle only, so the loader keeps one
   64-bit staging register per row and reads one word per row every four
   columns. At a row change the whole window is rewritten row by row, each row
   as soon as the lanes have read it, so no slot is lost. Line-buffer reads
   for the window take priority over input writes.

Running sum
   Tile ``k`` applies kernel ``k``. The running sum passes from tile 0 to tile
   11 with a valid bit, one hop a cycle. A tile holds its term for a whole slot,
   which is longer than the twelve hops. The top offers tile 0 a sum of 0 with
   a one-cycle valid pulse ``TERM_LATENCY`` (12) cycles after the slot's last
   cycle reaches the tiles, so tile ``k`` adds its term ``k`` cycles later, well
   inside the 16 cycles that the term is held.

Output stage
   The sum from tile 11 is shifted, rounded and saturated in a short pipeline
   and written to the output FIFO. ``img_valid`` and ``img_data`` come from the
   output register, and ``img_ready`` loads that register and pops the FIFO in
   the same cycle, so a value is never offered twice. A slot starts only when
   the FIFO can take every value in flight, so the tiles never stall and no
   stall signal reaches them. From release 1.1 the stage also flags every
   value that it clamps to 65,535, and the register core counts them in
   ``SATURATED`` (section Saturated count).

Credit loop
   The output stage sits in the east band and the sequencer in the west band,
   so every signal between them crosses the die and starts or ends in a
   register. The output stage counts a slot one cycle after it starts, and
   the sequencer decides the next slot on a credit (``room``) that is two
   cycles old. The whole loop takes four cycles and slots start at least 16
   cycles apart, so every earlier slot is counted when the next one is
   decided, and values taken in the last two cycles only make the credit
   more cautious. After a pause of ``img_ready`` the next slot starts three
   cycles after the take that frees its room. The end of a swath is judged on
   the last slot's flag delayed by one cycle, to line up with its count.

Throughput
   With ``pix_valid`` and ``img_ready`` held high, the values of a swath leave
   exactly 16 cycles apart from the first to the last. The measure excludes the
   filling of the first eight rows and the kernel-set copy, which come before
   the first value.

Tile pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
     - Last data of a slot held in cycle
   * - S0
     - broadcast inputs registered: four copies of each read-address register
       (one per 4-bit data slice), pixels, slot control, load registers
     - c + 1
   * - S1
     - four 64-entry read selections of the coefficient register file into the
       lane operand registers; pixel operand registers
     - c + 2
   * - S2
     - the four real products ``ac``, ``bd``, ``ad``, ``bc`` of each lane
     - c + 3
   * - S3
     - lane sums of the complex products, real and imaginary, 19 bits
     - c + 4
   * - S4
     - the two 23-bit field registers, restarted by the first cycle of a slot
     - c + 5
   * - S5
     - rounded field, 16 bits, round half to even
     - c + 6
   * - S6 to S8
     - byte products, squares of each part, power (29 bits)
     - c + 7 to c + 9
   * - S9 and S10
     - power times the weight, in byte products and two 37-bit partial sums
     - c + 10 and c + 11
   * - S11
     - term register, 45 bits
     - c + 12
   * - chain
     - ``sum_out <= sum_in + term`` when ``sum_in_valid`` is high, 49 bits, one
       cycle
     -

Here ``c`` is the cycle in which ``bc_last`` is at the tile's inputs. The lane
sum and the accumulation have their own stages, and the power path is cut into
8 x 8 pieces, so that no stage is slower than the lane products. A shift
register of ``bc_last`` with a reset drives the load strobes of S5 to S11, so
each data stage loads once a slot and holds until the next.

The coefficient read (S0 to S1) and the chain hop are single-cycle paths by
requirement and may not be split.

Clock-gate enables
------------------

The gated registers of the datapath and of the register files have no reset,
so their clock gates alone decide when they load. Each gate in the table must
be open in exactly the cycles that it gives and closed in every other cycle,
during a reset as well. A gate passes the high phase of ``clk`` itself, so a
gated register loads only at the rising edge of ``clk`` that ends an open
cycle, and its gated clock is low whenever ``clk`` is low. With ``scan_en``
high every gate is open.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate open in cycle ``u`` when
   * - tile S0 pixels and read-address registers
     - ``bc_valid`` is high in ``u``
   * - tile stage ``Sn``, ``n`` from 1 to 4
     - ``bc_valid`` was high in ``u - n``
   * - tile stage ``Sn``, ``n`` from 5 to 11
     - ``bc_last`` was high in ``u - n``
   * - tile load address and data registers
     - ``ld_we`` is high in ``u``
   * - tile coefficient entry ``e``
     - ``ld_we`` was high in ``u - 1`` with ``ld_addr`` equal to ``e`` (0 to
       63)
   * - tile weight
     - ``ld_we`` was high in ``u - 1`` with ``ld_addr`` equal to 64
   * - tile running sum ``sum_out``
     - ``sum_in_valid`` is high in ``u``
   * - window staging register of row ``r``
     - line buffer ``r`` was read for the window in ``u - 1``
   * - window entry ``(r, c)``
     - ``u`` is cycle ``2r + c / 4 + 3`` (integer division) of a loader period
       that fills column ``c``

The tile's signals are taken at its inputs. A load due some cycles after its
cause is cancelled when the level's reset (the tile's ``rst_n``, or the core
reset for the window) is asserted in any cycle from the cause up to the cycle
before the load. A tile reset in cycles ``c`` to ``c + 4``, where ``c`` is the
cycle of ``bc_last``, therefore cancels the load of S5 in cycle ``c + 5``.

The window loader works in periods of 16 cycles, counted from 0. A period
broadcasts the ready window as a slot, fills the next window behind the lanes'
reads, or both, and the first window of a swath is filled in a period of its
own. The periods of a swath fill the positions in raster order, one each. The
period that fills position ``(x, y)`` writes all eight columns when ``x`` is 0
and column ``(x + 7) mod 8`` otherwise. The lanes read entry ``(r, c)`` in
cycle ``2r + c / 4`` of a slot. When the fill needs a new word, the loader
reads it from the line buffer in the next cycle and stages it in the cycle
after, and the entry is written from the staging register at the end of the
third cycle after the lanes' read. The last rows of a window are therefore
written in the first cycles of the following period, before the lanes reach
them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - line buffers 0 to 7
     - ``fakeram_256x64``
     - one image row each, up to 1,024 pixels
   * - kernel banks 0 and 1
     - ``fakeram_256x128``
     - four kernel sets; bank 0 holds kernels 0 to 5 and bank 1 kernels 6 to 11

The bank layout is in the interface description, section Kernel banks. A set
occupies 49 words of each bank: 48 kernel rows and one word of six weights.
Every SRAM sits behind a wrapper (``aic_sram_256x64``, ``aic_sram_256x128``).

Set copy
   Every accepted start copies the selected set from both banks into the
   tiles over the shared load bus: 768 coefficients and 12 weights, one a cycle,
   with one load strobe for each tile. The copy takes about 800 cycles, and the
   first slot of the swath waits until it is complete. It starts two cycles
   after ``LOADING`` falls at the earliest, because the sequencer registers the
   flag. Copying at every start,
   rather than only when the selected set changes, is what makes a rewritten
   set take effect for a swath that uses the same set number, and it restores
   the tiles' coefficients after a core reset. Register-port access to a bank
   waits while the copy runs.

Control
-------

Working copies
   An accepted start copies ``WIDTH``, ``HEIGHT``, ``SHIFT`` and ``KERNEL_SET``
   into working registers, and the swath uses only those. Writes during a swath
   are taken if legal and apply from the next accepted start, so the row
   lengths of input and output always agree within a swath and the scale never
   changes partway through an image.

Start
   A start is accepted only when no swath is running and both ``WIDTH`` and
   ``HEIGHT`` have been written with legal values since the last core reset.
   Their reset values (0) are illegal, so a start that waited through a core
   reset is refused and reported with ``START_REFUSED`` rather than run with an
   unprogrammed size.

End of a swath
   A swath ends when its last value has been taken on the ``img`` stream.
   ``RUNNING`` falls in the next cycle. The input stage stops taking beats after
   the swath's ``W * H / 2``-th beat.

Saturated count
---------------

``SATURATED`` (0x008) is a read-only register that counts the intensity
values of a swath that the output stage clamped. A shift that is too small
for the kernel set shows in the image only as flat bright areas, which the
defect comparator cannot tell from real features. Software therefore reads
the count after ``RUNNING`` falls and repeats the swath with a larger
``SHIFT`` when the count is not 0.

The register was added in release 1.1 by an ECO on the signed-off layout of
release 1.0.1. Release 1.0.1 has no such register and treats 0x008 as
unmapped, so a read sets ``ADDRESS_UNMAPPED`` and returns 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - bits
     - [25:0] the count, [31:26] read as 0
   * - reset value
     - 0
   * - cleared by
     - an accepted ``START`` and a core reset. A register-port reset alone or
       a refused ``START`` leaves the count unchanged.
   * - write
     - dropped without an error, as a write to ``STATUS`` is
   * - counts
     - each value whose ``round_shift(I, SHIFT)`` is above 65,535 and whose
       output is therefore clamped to 65,535, exactly once

A value that rounds to exactly 65,535 is not clamped and does not count. In
terms of the rounding in section Arithmetic, a value counts when a bit of
``I`` above the 16 kept bits is 1, or when the kept bits are all 1 and the
rounding increments them.

Width
   A swath has at most (W - 7) x (H - 7) = 1,017 x 65,528 = 66,641,976
   values, which is below 2^26 (67,108,864). The 26-bit count can therefore
   never wrap, and it needs no hold at its maximum.

Counting cycle
   A clamped value that the output stage writes into the output FIFO in cycle
   ``u`` raises a registered strobe in cycle ``u + 1``, and the count changes
   at the end of that cycle. The value can be taken on the ``img`` stream in
   cycle ``u + 2`` at the earliest, and ``RUNNING`` is low only from the cycle
   after the last value of the swath is taken. A read of ``SATURATED`` that
   the core carries out while ``RUNNING`` is low therefore includes every
   value of that swath, and the count holds until the next accepted ``START``
   or core reset.

Clear
   The count clears at the end of the cycle after a ``START`` is accepted,
   with the start strobe that the register core sends to the sequencer. A
   ``START`` is accepted only while ``RUNNING`` is 0, so every value of the
   previous swath has been counted before the clear, and none is counted
   after it. No read of ``SATURATED`` can complete between the accept and the
   clear, because the next request needs a full handshake.

Logic
   The strobe is taken from the output stage's FIFO write and its saturate
   decision, and drives a 26-bit counter in the register core. The output
   stage and the register core both stand in the east band. The counter has a
   clock gate of its own, opened by the strobe, by the start strobe and by
   the core reset, as every gated register group with a reset is. The
   strobe and the 26 counter bits are scan flip-flops on the chain of the
   top's own ``clk`` flip-flops that passes through the east band.

Register port and crossing
--------------------------

One request at a time crosses from ``reg_clk`` to ``clk`` by a four-phase
handshake of level signals through two-flop synchronizers. The port captures
the address, write data and write flag into holding registers when it takes a
request, and holds them until the request is finished (a qualified crossing).
The core reads them only after its synchronized request level has risen. The
core writes read data into a hold register and raises its acknowledge level;
the port samples the hold register after its synchronized acknowledge has
risen, drives ``reg_ack`` and ``reg_rdata`` for one cycle and lowers its request.

The core also returns a busy level, high from the capture of a request until
it has finished it and seen the request fall. After a register-port reset the
port takes no new request until busy is low, so a late acknowledge of an old
request can never complete a new one.

The holding registers and the read-data hold register have no reset, and their
clock gates open only on a real load. If reset opened them, a register-port
reset during a waiting bank write would reload the address and data from the
idle port, and a core reset would overwrite the data of a finished read before
the port sampled it.

Resets
------

Each reset is an asynchronous input. It passes a two-flop synchronizer in its
own domain, on assertion as well as on release, because no scan flip-flop of
the library has an asynchronous reset. Control flip-flops reset synchronously.
In test mode the synchronizer is bypassed. The core reset then passes a
pipeline of two more registers to the tiles' ``rst_n``, and the tiles' control
flip-flops take it at their next clock edge.

The enable of every clock gate whose registers have a reset is ORed with that
domain's reset, so the gated registers see clock edges during reset. Gates of
registers without reset open only on real loads.

Tile reset
   Outside test mode, the ``rst_n`` of every tile is low in cycle ``u + 4``
   exactly when the core reset ``rst_n`` is low at the rising edge of ``clk``
   that ends cycle ``u``. The rule holds on assertion and on release, so every
   tile stays in reset for as many cycles as edges of ``clk`` find the core
   reset low, at least 32 at the minimum length, and all twelve tiles see the
   same level in every cycle. The four cycles are the two synchronizer stages
   and the two pipeline registers. A change of ``rst_n`` close to an edge of
   ``clk`` may be taken by the following edge instead, and the rule then counts
   from the edge that took it. In test mode the delay is two cycles.

Minimum lengths
   ``rst_n`` must stay low for at least 32 cycles of ``clk`` and 4 cycles of
   ``reg_clk``. The synchronizer and the tile pipeline take 4 cycles before the
   tiles' reset is asserted, and the tiles then need 16 cycles of reset, which
   leaves margin for the gated datapath to clear its valid bits. The
   ``reg_clk`` count covers the case where the core had raised its acknowledge
   just before the reset: the port may still see it and lower its request, and
   that request level must reach the core before the core leaves reset.

   ``reg_rst_n`` must stay low for at least 8 cycles of ``reg_clk`` and 32
   cycles of ``clk``. A request raised just before the reset can still be
   captured by the core. Its busy level must return through the synchronizer
   before the port leaves reset (about 1 cycle of ``reg_clk``, 4 cycles of
   ``clk`` and 2 cycles of ``reg_clk``, plus 2 cycles for the port's own reset
   synchronizer), so the port then waits for it to fall.

Core reset alone
   The swath is dropped, the line-buffer pointers, the window, the FIFO and the
   tiles' pipelines are cleared, and all registers of the map return to 0. The
   banks keep their contents. A request that arrives during the reset waits and
   is carried out against the reset values. A request that is in progress when
   ``rst_n`` falls is carried out before the reset, after it against the reset
   values, or both, and a read returns the data of the last of these.

Register-port reset alone
   The port drops the request in progress. It can still acknowledge that
   request in the first 4 cycles of ``reg_clk`` after ``reg_rst_n`` falls, so
   make no new request in those cycles. The port then waits for busy to fall
   before it takes the next one. The core finishes whatever it had captured.
   Swaths are undisturbed, and ``SATURATED`` keeps its count.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 943 ps
     - 10 ns
   * - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns

There are no multicycle paths. The only timing exceptions are the bounds on
the crossings between ``clk`` and ``reg_clk`` (a maximum delay with the hold
check removed) and the asynchronous reset inputs.

Every flip-flop is a scan flip-flop. The top has 27 chains. Chain ``2k + n``
(``k`` from 0 to 11, ``n`` 0 or 1) is chain ``n`` of tile ``k``, so each tile
chain has its own pair of top ports. Chains 24 and 25 hold the top's own
``clk`` flip-flops and chain 26 its ``reg_clk`` flip-flops. A tile's two chains
hold about 1,100 flip-flops each, so joining them would make a chain of about
2,200, over the limit of about 2,000 flip-flops a chain. Every chain has one
clock, and none ends on a synchronizer's first stage.

Clock gates are ``ICGx1_ASAP7_75t_L`` instances behind ``aic_clock_gate`` in
the RTL, with their test enable on ``scan_en``. The clock tree stage swaps
each one for an ``ICGx5`` or ``ICGx8DC`` SLVT cell by the number of leaf
buffers that it drives. They gate each coefficient entry, the weight, the
tile datapath between swaths, each window entry, the staging registers, the
configuration registers and, from release 1.1, the saturated count.

Floorplan
---------

The die is one rectangle of about 2:1. The twelve tiles stand in two rows of
six, with channels of 10 um between them and the spine, a 10 um channel,
between the rows. The bottom row is placed R0 and the top row R180, so every
tile's north pins face the spine, which carries the broadcast, the load bus
and the clock trunk with their buffers only. Tile 0 is at the east end of the
top row. The running sum runs west along the top row, turns down at the west
end and runs east along the bottom row to the output stage, so every hop is
between neighbours and the only long hop is the turn.

The west strip holds the input stage next to the ``pix_*`` pins, two columns of
four line buffers facing the logic between them, the window register file and
the broadcast source at the spine's west end, and the sequencer, register port
and reset synchronizers at the south-west corner, next to the ``clk``,
``rst_n`` and ``reg_*`` pins on the south edge. The east strip holds the kernel
banks in one column facing west, the register core, the set loader, the end
of the chain, the output stage and its FIFO, with the ``img_*`` pins on the
east edge between the banks.

The floorplan guide derives the die, strip and tile sizes, the utilizations and
the power grid from the synthesized netlists and the macro footprints.

Clocking
--------

``clk`` enters at the south-west corner. Its trunk runs north in the channel
between the two line-buffer columns and east along the spine, with a repeater
every 90 um or so, to sixteen taps. Six taps each feed the two tiles across the
spine at their north-middle clock pins, and ten feed branches over the top's
clock gates, flip-flops and SRAMs. A top flip-flop or SRAM is reached from its
tap through a branch buffer, a clock gate or its stand-in and a leaf buffer,
and a tile pin directly, because the tile's own tree follows it. Delay buffers
ahead of the taps balance the mean arrival of each tap's flip-flops, a tile's
counted with the tile's own mean insertion delay. At the slow corner the tree
is budgeted at about 500 ps to the top's flip-flops and at most 150 ps inside a
tile, against the limits of 600 ps of insertion and 100 ps of skew over every
flip-flop, tile flip-flops included. In run ``closure_2`` the routed design,
timed flat, reads an insertion of 520.7 ps and a skew of 63.3 ps over the
29,235 flip-flops on ``clk`` at the slow corner. ``reg_clk`` has its own small
tree in the south-west corner.

Power
-----

Tiles carry their grid on M1 to M5, with their supply pins on M5 straps. The
top has M5 straps over the SRAM columns to reach their M4 supply pins, M6 and
M7 straps, and an M8 and M9 mesh for power only. The mesh is as dense over the
rest of the core as over the SRAM columns, where each ``fakeram_256x64`` draws
3 mW and each ``fakeram_256x128`` 5 mW at the core clock, over 4 W/mm2. The 3%
limit of static IR drop per rail is shared as 0.5% inside a tile and 2.5% at
the top, since the drops of the two levels add. The top is fed on M9 under
bumps 50 um apart on each rail, each bump modelled by the feed points under its
pad of about 16 um.

Sizes
-----

The lane count was chosen on the tile's first synthesis and placement, and
the table gives the figures of those runs (``tile_place_3`` and
``tile_lanes2``, in the record Tile lane count).

.. list-table::
   :header-rows: 1

   * - Item
     - LANES = 4
     - LANES = 2
   * - tile, synthesized cells
     - 23,410
     - 16,767
   * - tile, flip-flops
     - 2,227
     - 1,953
   * - tile, placed cells
     - 22,559
     - 16,242
   * - cycles a pixel
     - 16
     - 32

LANES is 4. It comes nearest the estimate of 27,000 placed cells a tile, and
LANES = 2 would double the cycles a pixel against the required 16. Routed,
the tile of run ``closure_2`` has 23,899 placed cells. The run records give
the synthesis settings and the figures of each run.

The statement of work estimates about 340,000 placed cells for the whole
block. At LANES = 4, the largest setting, the routed design of run
``closure_2`` has 302,311 placed standard cells (the top's 15,523 and twelve
tiles of 23,899). The top's finish report gives 15,545, because it counts the
22 macro instances as well. By the sign-off command's count over all levels,
buffers and ties aside, the design has 267,565 cells (the top's 9,241 and
twelve tiles of 21,527). The estimate is the planned size, and these figures
are the same plan built. The design is neither padded to reach the estimate
nor cut in function to stay under it.
