Windowren-HZF specification
===========================

Windowren-HZF is a hierarchical-Z occlusion pre-filter for draw routing. It sits on the I/O die between the draw front
end (west) and the draw router (east) and serves four graphics dies. Each die streams the depth bounds of its own tiles
and regions over a 48-bit link. The filter mirrors these bounds, tests every draw chunk against them, removes from the
chunk's route mask each die on which the chunk is hidden, and drops the chunk when no die is left.

The block is built in ASAP7 at 1.125 GHz and has two levels. ``hzf_part`` is a hardened partition that is placed four
times (``u_part0`` to ``u_part3``), one for each die. ``hzf_top`` holds the AXI4-Lite register slave, the chunk intake,
the route mask build, the descriptor delay line, the output queue and the counters. As placed, the block contains about
101,000 cells and 34 register-file macros (``fakeregfile_128x64``), eight in each partition and two in the top.

Ports, formats, registers, handshakes and resets are specified in the interface specification (Windowren-HZF ports and
registers).

Screen, tiles and ownership
---------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Size in pixels
     - Count on the screen
     - Coordinate
   * - Screen
     - 4096 x 2048
     - 1
     - x 12 bits, y 11 bits
   * - Tile
     - 32 x 32
     - 128 x 64
     - tx = x >> 5 (7 bits), ty = y >> 5 (6 bits)
   * - Region
     - 128 x 128 (4 x 4 tiles)
     - 32 x 16
     - rx = x >> 7 (5 bits), ry = y >> 7 (4 bits)

Regions are owned in a checkerboard that two fields of the CHECKER register set. ``block_shift`` (k, 0 to 3) makes each
checker square 2^k regions wide, and ``die_map`` names the die for each of the four checker phases. The die index of
phase p is ``die_map[2p+1:2p]``. ::

   phase(rx, ry) = ((rx >> k) & 1) + 2 * ((ry >> k) & 1)
   owner(rx, ry) = die_map[phase]
   slot(rx, ry)  = {rx with bit k removed (4 bits), ry with bit k removed (3 bits)}
   v with bit k removed = ((v >> (k + 1)) << k) | (v & ((1 << k) - 1))

Every die owns exactly 128 of the 512 regions, and the slot numbers its regions 0 to 127 in its own stores. A
``die_map`` that is not a permutation is refused, so ownership is always a partition of the screen.

Depth tests
-----------

Depths are 15-bit unsigned values. With ``reverse_z`` clear a larger depth is farther and the far plane is 32767. With
``reverse_z`` set a smaller depth is farther and the far plane is 0.

The route mask of a chunk has a bit for every die that owns at least one region of the chunk's region footprint (rx_min
to rx_max by ry_min to ry_max). Each die in the route mask is then tested, and the first test that fits is used:

1. The window test fits when the tile footprint lies in a window of 4 x 4 tiles whose origin is the first tile column
   (tx_min, any column) and the first tile row rounded down to even (ty_min & ~1). That is, tx_max - tx_min <= 3 and
   ty_max - (ty_min & ~1) <= 3.
2. The region test fits when the region footprint holds at most four regions, so (rx_max - rx_min + 1) *
   (ry_max - ry_min + 1) <= 4. This covers the shapes 1 x 1 to 1 x 4, 2 x 1, 2 x 2, 3 x 1 and 4 x 1.
3. A chunk that fits neither test is kept for every die in its route mask.

In the window test a die is hidden when every footprint tile in the regions it owns is hidden. In the region test a die
is hidden when every footprint region it owns is hidden. A tile hides a chunk when its stored epoch equals the die's
current epoch, the die's store is valid, no read and write met on the tile's word, and the chunk's ``z_near`` is strictly
farther than the tile's farthest depth (``z_near > zmax`` forward, ``z_near < zmin`` reverse). Equal depths never
hide. The region test is described under Region store.

A die is removed when it is hidden, and the chunk is dropped when the final route mask (route mask with the removed dies
cleared) is empty. A chunk whose bounds are reversed (x_min > x_max or y_min > y_max) is kept for all four dies without a
test. With the filter disabled (``CTRL.filter_enable`` clear) the route mask comes from ownership alone and nothing is
removed. From release 1.2 each die can be taken out of filtering alone. While its bit in ``CTRL.die_bypass`` is set, the
decode stage sends that die no test request, so the die is never hidden and stays in the route mask exactly when it owns
a region under the chunk. The bits are read at decode beside filter_enable. Coordinates cannot leave the screen because
the field widths match it.

Tile store
----------

Each partition keeps 2,048 tiles of 32 bits in eight masked 1R1W macros of 128 words by 64 bits. A word holds the two
tiles of a row pair at one region slot, in the half given by ``ty mod 2``.

.. list-table::
   :header-rows: 1

   * - Bits of the tile half
     - Field
   * - 31:30
     - epoch
   * - 29:15
     - zmin
   * - 14:0
     - zmax

Tile (tx, ty) is held in macro ``(tx mod 4) + 4 * ((ty >> 1) mod 2)`` at the word given by the slot of its region, in
bits ``[32h+31:32h]`` with ``h = ty mod 2``. The macros form four parity banks by ``tx mod 2`` and ``(ty >> 1) mod 2``,
with two macros in each bank (``tx mod 4`` equal to b and b + 2). A window with an even origin row and any origin column
reads exactly one word from each of the eight macros, so one chunk per core cycle needs no arbitration. The bank
crossbar rotates the eight words into the 16 window lanes by ``tx_min mod 4`` and the row pair's parity. Lane (c, r),
with c and r from 0 to 3, is tile ``(tx_min + c, (ty_min & ~1) + r)``.

A tile update writes one half word under the bit mask. Both bounds are kept so that either depth direction can be
tested.

Each window test reads each macro at most once, at edge 4, at the word of the region that holds the macro's tiles of
the 4 x 4 window. The read is made only when the die owns that region and the region lies on the screen, and it does
not depend on how much of the window the footprint covers. No macro is read at any other edge, so a region test and a
cycle without a request read nothing. A macro is written only for a tile update of one of its tiles, with
one half of the mask set, and for a sweep write, with the whole mask set.

Region store
------------

The region store holds 128 entries of 12 bits in flops, one for each owned region, with four read ports for the region
test. An entry keeps bits 14 to 3 of the far bound (``zmax[14:3]`` forward, ``zmin[14:3]`` reverse), so it stands for
the far end of its group of eight depths and is rounded toward far. A region hides a chunk forward when
``z_near[14:3] > entry`` and reverse when ``z_near[14:3] < entry``. Because the top 12 bits of ``z_near`` must be strictly
beyond the entry, every depth in the entry's own group of eight counts as visible. The far entries are 4095 forward and 0
reverse, and neither can ever hide.

Versioning
----------

Each die has a 2-bit current epoch, which core reset sets to 0. Within an epoch the die only sends bounds that move
nearer, so a stored bound is at worst too far and a test that races an update stays conservative. A tile whose stored
epoch differs from the current one reads as the far plane.

A clear message advances the epoch, sets every region entry to far and starts a sweep that writes a far word (zmin 0,
zmax 32767 in both halves, with the new epoch and all mask bits set) into all 128 words of all eight macros. The new epoch
takes effect at once, so tests see the clear before the sweep has reached any word. Each sweep writes every word of
every macro exactly once, in an order that is left free. Each macro has its own 7-bit sweep
pointer. Tile updates keep priority at each macro's write port and the pointer advances only in that macro's free write
cycles, so a sweep never holds up the link. A sweep write that reaches a word already updated in the new epoch returns
both tiles of that word to far, which is conservative.

A sweep takes 128 core cycles when no updates arrive. While each link's period is at least 9/8 of core_clk's
(integration notes, section Clocks), at most 8 messages arrive in any 9 core cycles, so every macro has a free write
cycle at least once in 9, and a sweep ends within 1,152 core cycles (1.02 us at 888.8 ps) under any update load. With a
faster link, updates to one macro in every cycle hold its sweep for as long as they last, and the sweep ends once
updates to that macro pause or a clear waits.

A clear that the update stage takes while any sweep runs waits in the stage's decode register until all eight sweeps
have ended, and the next message, once it has arrived, waits in the message register behind it. Every word then holds
the current epoch, so after the next clear no stored epoch can wrap back to the current value.

Each macro's registered read and write addresses are compared at the read address stage. On a match with the write
enabled, the word's lanes read as far, because the macro does not define such a read.

Each partition also keeps the clear number of the last clear that it has applied, taken from the clear message when the
epoch advances. Core reset sets it to 0, and until the first clear after a reset store-valid is clear anyway. The request register at edge 2 compares it with the chunk's clear number, and a die is reported hidden
only when the two were equal and the epoch at the verdict is still the request's own. The stores hold the depths of the
frame that follows the applied clear, so a chunk of a later frame, which can reach the filter before the die's clear,
must never be tested against them. Such a chunk is kept for that die.

Because store-valid is sampled with the read address, a test whose sample is set never reads a word that no sweep has
written since the last core reset. The epoch is only ever compared for equality, between values counted from the same
reset, so its reset value does not change any verdict.

Each partition has a store-valid flag. Core reset, the die's own link reset and a configuration apply
(``cfg_invalidate``) clear it. It is set only when the sweep of the first clear after the last of these events has ended,
because until then unswept words from before the event, or from power-up, can carry the current epoch. While the flag is
clear the partition never reports hidden. The outcomes where updates, sweeps, clears and tests meet are given in the
interface specification, section Concurrent requests.

Model-checked rules
-------------------


The tile store's versioning rules are checked in two Murphi models, which ``make model`` builds and runs with Rumur outside CI. ``formal/tile_messages.m`` follows the messages that a partition takes from its link: tile update, region update, clear and the reserved kind, together with link reset, invalidation and core reset, and the clear numbers of clears and chunks. ``formal/tile_pipeline.m`` follows the partition's pipeline cycle by cycle, from the request register at edge 2 to the verdict at edge 7, against the write ports, the sweep, store-valid and the epoch. Both check that a test never reports hidden when the die's true depth leaves the chunk visible, and the message model also that no chunk of another frame is hidden. Both also check that every reachable state can get back to store-valid and to a link that moves. Deadlock detection is on in both. Messages are taken in link order, and a clear that waits for a sweep holds every message behind it. The message model also checks that, while store-valid is set, every stored epoch is the current one or the one before it, which keeps the 2-bit epoch from wrapping onto a stale word.

Reference for the die's depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~


The die's true depth is taken to be what the partition has taken from its link. A clear resets it to the far plane, and an update can only move it nearer, since within an epoch the die never sends a farther bound. After a core reset, a link reset or an invalidation the true depth is unknown until the next clear is taken, and in that time any hidden verdict is an error.

In the pipeline model every chunk carries the clear number that the die has applied, and it belongs to the epoch that is current at the edge at which the partition registers its request (edge 2). A clear taken at that same edge or later starts a later epoch, and the chunk's true depth is then the one just before that clear.

The message model follows frames as the die counts them. A clear of a new frame carries the die's next clear number, and a die that clears its depth on its own repeats the number of its frame. The stored frame is the frame of the last clear that the partition has taken. The model counts the frames that the die has started since then from the clears it has sent, never from their numbers, and a clear lost in a link reset still counts. Each state is tested with chunks of every frame from two before the stored one to two after it, which are the frames that the interface's limit, scaled to the model's numbers, lets reach the filter, whether or not the die has sent their clears. The front end issues every clear before the die sends it, so the die is never further ahead of the stored frame than the chunks, and it starts a new frame only while it is fewer than two frames ahead. A hidden verdict on a chunk of any frame other than the stored one is an error, whatever the depths. From a reset or an invalidation until the next clear is taken, chunks of any number are tested.

Clear numbers are kept modulo 3. The design only copies a clear number and compares two of them for equality, so a verdict depends only on whether the chunk's number equals the applied one. The interface keeps every chunk that reaches the filter fewer than 256 clears from the die's applied clear, and the model keeps it fewer than 3, so with 8 bits as in the model two numbers are equal exactly when they name the same frame. A chunk 3 to 255 clears away from the applied clear therefore has the same verdicts as one 1 or 2 clears away, and the model's results hold for 8-bit numbers. Modulo 3 is the smallest size at which the fifo of 2 entries can hold clears of the two frames after the applied one while the three numbers stay distinct, and the numbers wrap from 2 to 0 at every third new frame. The variant messages_wrap shows that the limit is needed.

Depths are reduced to two values, near (a bound that hides the chunk under test) and far. The store only moves bounds and compares them, so a hidden verdict on a visible chunk exists with 15-bit depths exactly when it exists with these two values.

Store state
~~~~~~~~~~~


The message model keeps store-valid and the sweep as one state, which the RTL is expected to follow.

.. list-table::
   :header-rows: 1

   * - State
     - Store-valid
     - Sweep
     - Clear taken
     - Last sweep write
     - Link reset or invalidation
   * - INVALID
     - 0
     - idle
     - to FIRST_SWEEP
     - not possible
     - stays INVALID
   * - FIRST_SWEEP
     - 0
     - running
     - waits
     - to VALID
     - to STALE_SWEEP
   * - VALID
     - 1
     - idle
     - to VALID_SWEEP
     - not possible
     - to INVALID
   * - VALID_SWEEP
     - 1
     - running
     - waits
     - to VALID
     - to STALE_SWEEP
   * - STALE_SWEEP
     - 0
     - running
     - waits
     - to INVALID
     - stays STALE_SWEEP


Core reset goes to INVALID from every state, stops the sweep and sets the epoch to 0. Tile and region updates are taken in every state. Updates for a region that the die does not own and messages of the reserved kind are dropped in every state. A clear advances the epoch, replaces the applied clear number, sets every region entry to far and starts the sweep. From a core reset, a link reset or an invalidation until the next clear is taken, the model leaves the applied number undefined and lets it equal any chunk's number, because store-valid stays clear over that time. The design keeps the number then, and core reset sets it to 0. The model raises an error for a message or sweep end that a state has no entry for, and none is reached.

Pipeline timing
~~~~~~~~~~~~~~~


The pipeline model fixes the following timing, relative to the edges of the partition's pipeline.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - update taken from the link fifo
     - n: write register loaded with the current epoch, macro written at n + 1
   * - region update taken
     - n: entry written
   * - clear taken
     - n: epoch advanced, region entries far, sweep pointers reset
   * - first sweep write
     - loaded at n + 1, written at n + 2
   * - sweep write
     - loaded in each cycle in which no update uses that macro's write port
   * - store-valid set
     - one edge after the last macro's sweep pointer ends
   * - request epoch
     - sampled at edge 2
   * - request store-valid
     - sampled at edge 3, with the read address
   * - macro read
     - edge 4; a write to the same word at the same edge forces the word's lanes to far
   * - verdict
     - edge 7, using the epoch and store-valid of that edge


At edge 7 a tile is hidden only when the request's own store-valid sample and the current flag are both set, no collision was flagged, the word's epoch equals the current epoch, the request's epoch equals the current epoch and the bound hides the chunk. A region is hidden when both store-valid values are set, the request's epoch equals the current epoch and the entry hides the chunk. A variant that sets store-valid one edge earlier, at the edge at which the last sweep pointer ends, also passes, so the RTL may use either.

Results
~~~~~~~


.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - tile_messages
     - 2 macros of 1 word, 2 regions sharing that slot, fifo of 2, 4 epochs, clear numbers modulo 3
     - 6,590,868
     - 96 s
     - pass
   * - tile_pipeline
     - 2 macros of 2 words, one tile and one region followed, 4 epochs
     - 199,580
     - 4 s
     - pass
   * - tile_pipeline, wider
     - 3 macros of 4 words
     - 2,403,542
     - 117 s
     - pass (run once at 4 threads, not by make)


The figures are from ``make model MODEL_THREADS=2`` at commit b82c04a, pinned to two cores, which took 2 min 22 s in all. The liveness pass takes about half of the message model's time. Before the clear numbers were added, the message model had 1,923,476 states, and a version with a fifo of 3 entries reached about 27 million states in 90 s at 4 threads, and its liveness pass would have run several minutes more, so the fifo is kept at 2 entries. ``make model`` also runs seven variants, each with one rule switched off by a model constant, and passes only when each fails with its assertion. They are the counterexamples below. Each reaches its failure in at most 8 s on one thread.

.. list-table::
   :header-rows: 1

   * - Variant
     - Constant set false
     - Assertion that fails
     - States to the failure
   * - messages_owner
     - CHECK_OWNER
     - tile test hides a visible chunk
     - 697,237
   * - messages_old_sweep
     - DISCARD_OLD_SWEEP
     - tile test hides a visible chunk
     - 950,040
   * - messages_number
     - CHECK_CLEAR_NUMBER
     - tile test hides a chunk of another frame
     - 689,634
   * - messages_number_early
     - APPLY_NUMBER_WITH_EPOCH
     - tile test hides a chunk of another frame
     - 1,313,557
   * - messages_wrap
     - FRAMES_WITHIN_WRAP
     - tile test hides a chunk of another frame
     - 689,634
   * - pipeline_valid
     - SAMPLE_VALID_AT_READ
     - test hides a chunk that the true depth leaves visible
     - 47,636
   * - pipeline_frame
     - FRAME_CHECK
     - test hides a chunk that the true depth leaves visible
     - 71,161


The liveness checks were seen to fail on a model in which a stale sweep never ends, both as a deadlock and as the two liveness properties. Resets and invalidations are allowed until the model chooses to stop them for good, so that neither check can be met by a reset alone.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~


The pipeline model follows one request at a time. A test never writes the store, so other requests in flight cannot change its verdict. It follows one tile, in macro 0, and one region, and keeps only the write traffic and sweep order of the other words. The message model takes every test at one instant, so read and write collisions are checked only in the pipeline model. Neither model contains the link port registers at the top, the bank crossbar, the half-word write mask, the window and region reduction over several tiles, ``reverse_z``, the 12-bit rounding of region entries or the link fifo's clock crossing. The pipeline model takes at most one message per core cycle and lets messages arrive in any cycle. A sweep of 1 or 2 words per macro stands for the sweep of 128 words, and the wider run checks 4.

The pipeline model has no clear numbers, and every chunk in it carries the applied one. The partition compares the two numbers at edge 3, one edge after the request register, against the applied number of that edge. The applied number changes only at an edge at which the epoch advances, and a request whose epoch of edge 2 differs from the epoch at edge 7 is never hidden, so a compare at any edge from 2 to 7 gives the same verdicts. The 2-bit epoch could return to the request's value only after four clears, and every clear after the first waits for a sweep of at least 128 core cycles.

The link port registers change neither the order nor the contents of the messages. A message that the top takes is written into the FIFO one link cycle later, and both models already let messages arrive at any time. The port register holds a message for one edge only, and the FIFO write is blocked while the link side is in reset, so a message taken just before a link or core reset is lost like one in the FIFO, which the message model's resets discard, and no message taken before a reset is written after it. The registered ready and the FIFO's look-ahead count keep the FIFO from overflowing. The models take that for granted, since the message model sends only while the FIFO has room, and it is checked instead by the bench run test=clears, in the case in which a waiting clear stops the core side while every link offers a message in each cycle.

Sweep progress under full update load is not a model result. Its bound under Versioning follows from the ratio of the link and core periods alone. While a clear waits in the decode register no update is taken, so every cycle is free to the sweep.

Counterexamples and their tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~


Each counterexample that lies within the interface is a case of the bench run test=counterexamples, named here by the note that the bench prints before it.

.. list-table::
   :header-rows: 1

   * - Variant
     - Bench case
   * - pipeline_valid
     - the run's first case, before any note, and stale words at the start of the first sweep
   * - pipeline_frame
     - region update of a new frame against a chunk of the old one
   * - messages_owner
     - update for a region that shares the owned slot
   * - messages_old_sweep
     - link reset during the first sweep
   * - messages_number
     - clear 255 issued, die 0's clear held on its link; clear 0 issued, die 0's clears of 255 and 0 both held on its
       link (two frames ahead, as in the trace); and clear 0 applied and swept
   * - messages_number_early
     - clear 0 waits in die 0's fifo behind the sweep of clear 255
   * - messages_wrap
     - none, because the interface keeps such chunks from the filter

**Stale word read before its sweep write (pipeline_valid).** After a reset the macros can hold words whose epoch equals the one that the first clear selects. A request that reads such a word in the cycle before its sweep write, and whose verdict comes after the last sweep write, sees the current epoch and a set store-valid flag. With only the flag at edge 7 it is hidden. The fix samples store-valid with the read address at edge 3 and also requires the flag at edge 7.

Test. With forward depth, the filter on and the identity map (block_shift 0), a clear is sent on link 0, STATUS.store_valid[0] is awaited, and a tile update gives tile (120, 56) a zmax of 1000. Its region (30, 14) has slot 127, the last word that an ascending sweep writes. Core reset is asserted for 18 cycles and released, and another clear is sent on link 0. From the clear until 16 cycles after STATUS.sweep_busy[0] falls, a chunk covering only that tile with z_near 2000 is sent on every core cycle. Every one of them must keep die 0 in its route mask, and DROPPED_0 must not change. The same run then gives all 16 tiles of region (0, 0), whose
slot 0 is the first word that the sweep writes in every macro, a zmax of 1000, asserts core reset for 18 cycles, sends
one clear and waits for store-valid. A chunk on each of the 16 tiles with z_near 2000 must keep die 0. This case
covers a sweep whose pointers start at word 4 after a reset and leave words 0 to 3 unswept. A copy of the RTL with that
fault fails it, and the bench before it did not.

**Region update of a new frame against a chunk of the old one (pipeline_frame).** A region test is registered while its region is far. A clear is taken and a region update makes the region near before the verdict, which reads the entry at edge 7 and hides the chunk of the old frame. The fix keeps the epoch of edge 2 with the request and never reports hidden once it differs from the current epoch. With this rule the region entries may be read at any stage from edge 2 to edge 7.

Test. With forward depth, the filter on and the identity map, region (0, 0) of die 0 is far after a completed clear. On link 0 a clear is sent, followed at once by a region update that gives region (0, 0) a zmax of 1000. A region-test chunk covering regions (0, 0) to (1, 1) with z_near 2000 is sent on every core cycle from 8 cycles before the clear's handshake on link 0 until 16 cycles after it. Every chunk accepted at chunk_in up to the cycle of that handshake must keep die 0, because the fifo needs more than two core cycles to deliver the clear, so those chunks reach edge 2 before the clear is taken.

**Update for a region that shares the owned slot (messages_owner).** Regions that differ only in bit k of rx or ry share a slot, and they belong to different dies. An update for the one that the die does not own would overwrite the owned region's word and hide a visible chunk. Such an update is dropped and sets the die's error bit.

Test. With the identity map and block_shift 0, after a clear on link 0 and STATUS.store_valid[0], link 0 sends a tile update for tile (4, 0), which is in region (1, 0) of die 1, with a zmax of 1000. A chunk covering only tile (0, 0), which is in region (0, 0) of die 0 at the same word and half, is then sent with z_near 2000. ERROR bit 0 must be set and the chunk must keep die 0.

**Link reset during the first sweep (messages_old_sweep).** A link reset clears store-valid, but the sweep of a clear taken before it carries on. If its end set store-valid, the store would be used while the die's depth is unknown. A sweep that was running at a link reset or an invalidation ends without setting store-valid, and only the sweep of a clear taken after the reset does.

Test. After core reset, a clear and then a tile update giving tile (0, 0) a zmax of 1000 are sent on link 0, and link0_rst_n is held low for 16 link cycles while STATUS.sweep_busy[0] is still set. After sweep_busy[0] falls, STATUS.store_valid[0] must stay clear, and a chunk covering only tile (0, 0) with z_near 2000 must keep die 0. STATUS.store_valid[0] must then be set only after the sweep of the next clear on link 0 ends.

**Chunk of another frame against the stored bounds (messages_number).** The partition takes a clear and a near tile update, and the sweep ends, so store-valid is set. A chunk of a later frame, whose clear the die has not yet sent, is then tested. Under the epoch rules alone the near tile hides it, although nothing of its frame has reached the partition. A chunk of the frame before the stored one is hidden in the same state. The fix removes a die only when the chunk's clear number equals the die's applied clear number.

Test. With forward depth, the filter on and the identity map, clears up to number 254 are applied and swept, and die 0 gives all 16 tiles of region (0, 0) and the region entry a zmax of 100. Clear 255 is sent to dies 1 to 3 only, so die 0's clear is still held on its link. Chunks with clear number 255 and z_near 5000, on one tile, on the whole region and on a region footprint reaching into die 1's region (1, 0), must keep die 0. Clear 0 is then sent to dies 1 to 3 only as well, and chunks with clear number 0, two frames after die 0's applied clear as in the model's trace, must keep die 0 beside chunks with number 255. Later in the same case, after clear 0 has been applied and swept and die 0's bounds are near again, chunks with clear number 255 must keep die 0 as chunks of the frame before.

**Clear number applied while its clear waits (messages_number_early).** The partition takes a clear and a near tile update, and the die sends the clear of its next frame, which waits in the decode register for the running sweep. When the sweep ends, store-valid is set and the waiting clear has not yet started its own. A partition that took the number as the clear reached the decode register already holds the next frame's number, so a chunk of that frame is hidden by the bound of the frame before. The design replaces the applied number at the edge at which the clear starts its sweep and the epoch advances.

Test. In the same case, die 0 takes clear 255 and near bounds of frame 255 for region (0, 0), and clear 0 then waits in its fifo behind the sweep of clear 255. Chunks with clear number 0 and z_near 5000 must keep die 0 while chunks with clear number 255 are sent among them.

**Chunks as far from the applied clear as the wrap (messages_wrap).** With the variant, chunks may be as many clears from the applied one as the numbers have values. A chunk three frames after the stored one then carries the stored frame's number, and the near tile hides it. In the design the same holds for a chunk 256 clears away from the die's applied clear, which the interface rules out, so the case has no bench test.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - chunk input register
     - top, west strip
   * - 1
     - footprint decode, window and region fit, route mask from ownership, test requests less the bypassed dies,
       request register driving the spine
     - top, west strip
   * - 2
     - partition request register
     - partition, spine edge
   * - 3
     - per-macro read address and read enable registers, collision compare, store-valid sample
     - partition
   * - 4
     - macro access
     - tile store macros
   * - 5
     - read data registers (8 x 64 bits)
     - partition, macro pin channels
   * - 6
     - bank crossbar into 16 window lanes
     - partition
   * - 7
     - lane compare, region compare, reduction into ``rsp_hidden``
     - partition, spine edge
   * - 8
     - gather register
     - top, east strip
   * - 9
     - final mask, counters, queue bypass into the output register
     - top, east strip

The latency from the chunk input register to the output register is 9 core cycles with the queue empty and a credit held.
The two cycles left under the latency target are kept in reserve and are not allotted to any stage. The descriptor
(chunk, route mask and test kind) runs from edge 1 to edge 8 through a flop delay line placed along the spine, so it
moves east together with the verdicts. The pipeline never
stalls. Back-pressure acts only at the intake, whose ready is low unless the output queue has room for every chunk
already in flight.

Each link passes a register stage at the top, beside its ports, on the die's link clock. A port register holds the message
that was taken and writes it into the partition's FIFO at the next edge, and a register drives linkN_ready from the
partition's look-ahead ready. The link side of the FIFO is reset from a register behind the two reset synchronizers, so
the synchronizers' outputs give the next state of that reset without using a first synchronizer stage. The partition
computes the look-ahead ready from that next state and from the FIFO's free entries, counting the message in the port register and one that may be taken at the coming edge. The link
ports are thus timed from registers at the top, and the path into the partition is an ordinary register-to-register
path of one link period. Without them, the top has no register on a link clock, its port budgets count from the ideal
clock edge while every register of that clock lies about 270 ps later inside a partition, and the partition's
clock-to-output of link_ready alone used most of the 525 ps that the output budget leaves.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Modes
   * - core_clk
     - 888.8 ps (1.125 GHz)
     - port
     - func
   * - axi_clk
     - 1777.6 ps
     - port, core_clk divided by two with rising edges aligned
     - func
   * - link0_clk to link3_clk
     - 1000 ps
     - ports, asynchronous to core_clk and to each other
     - func
   * - scan_clk
     - 2500 ps (400 MHz)
     - port, from the tester
     - shift, capture

Every clock has 25 ps of setup and 8 ps of hold uncertainty. Timing is closed at SS (0.63 V, 100 C) and FF (0.77 V,
0 C) with 5% OCV, and 10% on the macros because their view is typical only. Paths between core_clk and axi_clk are
ordinary timed paths. Single-cycle events that the core domain reports to the AXI domain are stretched to two core cycles
so that the AXI domain samples each of them exactly once. The link FIFOs and the reset synchronizers are the only
crossings.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - timed as a port

In both test modes the clock muxes at the top feed every clock pin of a stagger group from scan_clk, and test_mode
bypasses every reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Group
     - Partitions
     - Top flops
     - Test clock
   * - A
     - u_part0, u_part2
     - input and decode registers, first part of the delay line, register slave, port registers of links 0 and 2,
       scan-enable register A
     - scan_clk, rising edge
   * - B
     - u_part1, u_part3
     - rest of the delay line, gather, output register, queue, counters, port registers of links 1 and 3,
       scan-enable register B
     - inverted scan_clk

The top's flops are split by unit so that the two groups' flop counts are within 15%. In func mode both groups run on
core_clk (and their link clocks), so paths between them are ordinary same-clock paths.

The shift edges of the two groups must stay at least 1.0 ns apart at the chain flops at SS and FF. Group B shifts on the
inverted scan clock, so its edges fall half a period, 1250 ps, after group A's.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - nominal separation of A and B edges
     - 1250 ps
   * - required separation
     - 1000 ps
   * - allowed difference of tree insertion delay, group B (inverter included) minus group A
     - -250 ps to +250 ps

The separation from A to B is 1250 ps plus the earliest group-B arrival less the latest group-A arrival, and from B to
the next A edge it is 1250 ps plus the earliest group-A arrival less the latest group-B arrival, both at the chain flops
with OCV. Every flop of one group must therefore arrive within 250 ps of every flop of the other, so the spread inside
each group counts as well as the difference of the means. Any duty-cycle error of scan_clk uses up part of the same
250 ps. In shift the four partitions' link clock pins are fed from scan_clk through the link clock muxes at the north
and south edges. The scan clock's branch to each of these muxes, and to the core clock muxes, is delayed at the top so
that every clock pin of both groups sees its shift edge at about the same time.

Clock distribution at the top
-----------------------------

Every clock enters on the die edge and is muxed there. Each functional clock port (core_clk on the west edge, axi_clk
and the scan port at the west end of the north edge, each link clock over its partition on the north or south edge)
drives a BUFx12 port buffer and, beside it, the clock muxes that pass scan_clk in the test modes: two for core_clk (one
for each stagger group), one for axi_clk and one for each link clock. The scan port's buffer drives the group-A muxes,
and a clock inverter (INVx8) beside it drives the group-B muxes.

The scan clock reaches the seven muxes over a trunk of its own: one branch to each mux, of BUFx12 clock buffers every
45 um, along the north band, the west strip, the channel between the columns and the south band, with a buffer at each
corner so that no wire crosses a partition. The branch into each mux then takes BUFx2 delay buffers until the middle of
that mux's flops' shift arrivals at SS, the partitions' own trees included, meets the latest mux's, and the ECO stage
trims them again on the extracted wires. The groups' shift edges then lie 1250 ps apart less the spread inside the trees.

Behind each mux the tree builder builds one tree for that mux's registers:

* the core trees (one for each group) take the top's core registers and the core_clk pins of the group's two
  partitions. Each partition pin is a sink with the insertion delay that the partition's Liberty view gives (its
  minimum and maximum clock tree paths, about 126 and 172 ps at SS), so that the builder balances the partition's flops,
  not its pin, with the top's flops;
* the three synchronous trees (both core trees and axi_clk's) are balanced on their registers' mean arrival at SS, by
  buffers at the earlier roots, to within 15 ps;
* each link tree takes that link's port registers. The partition's link_clk pin hangs on a buffer of its own from the
  mux, and the pin or the port registers' tree is delayed until the port registers' mean arrival meets the pin's
  arrival plus the partition's own mean latency behind the pin (from its routed layout, 90.6 ps at SS);
* the queue macros' read clocks and gated write clocks hang on the core tree one level up, about 40 ps ahead of the
  registers that drive them (Macro timing).

Every port budget, in the test modes too, counts from its clock's mean arrival at the top's registers (for group B
from the scan clock's fall), so the insertion lies outside it. The hand-off Liberty gives each clock pin's insertion at
each corner as its minimum and maximum clock tree paths (integration notes).

The top's registers run as late as the partitions' flops: the partition pins arrive about 240 ps after the
core_clk port at SS, and the partitions' trees add about 158 ps. The budgets count from the mean arrival, so the
insertion itself lies outside them, but hold at each input counts the 5% early and late derates on both sides of it:
at 398 ps of insertion (func, SS) about 40 ps, and at about 300 ps (shift, FF) about 30 ps, on top of the hold time,
the 8 ps of uncertainty and the capturing register's distance from the mean. The test modes at FF set the repair on
every input. The hold repair runs on the global routes
and again on the extracted wires, never on the placement estimate, and uses the kit's delay cells, so that one cell
takes the place of a chain of buffers.

The insertion delay and skew of every tree, at both levels' registers, in func and shift at SS and FF, come from
``scripts/clock_trees`` (run "Release 1.1 sign-off"):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mode
     - Insertion SS, mean (earliest to latest)
     - Skew SS
     - Insertion FF, mean (earliest to latest)
     - Skew FF
   * - core_clk
     - func
     - 397.9 (315.5 to 454.6) ps
     - 67.7 ps
     - 233.5 (183.1 to 270.8) ps
     - 44.2 ps
   * - axi_clk
     - func
     - 402.5 (372.6 to 432.0) ps
     - 2.4 ps
     - 230.2 (213.7 to 246.6) ps
     - 1.5 ps
   * - link0_clk
     - func
     - 205.6 (176.3 to 226.7) ps
     - 13.9 ps
     - 116.9 (99.4 to 129.4) ps
     - 10.6 ps
   * - link1_clk
     - func
     - 208.2 (166.7 to 239.1) ps
     - 16.2 ps
     - 120.5 (96.1 to 138.4) ps
     - 12.0 ps
   * - link2_clk
     - func
     - 210.0 (182.8 to 231.1) ps
     - 10.5 ps
     - 120.2 (103.3 to 132.8) ps
     - 9.7 ps
   * - link3_clk
     - func
     - 210.6 (169.6 to 241.7) ps
     - 15.4 ps
     - 122.6 (97.5 to 140.7) ps
     - 12.7 ps
   * - scan_clk group A
     - shift
     - 508.5 (441.8 to 561.5) ps
     - 42.6 ps
     - 296.5 (252.5 to 330.7) ps
     - 33.9 ps
   * - scan_clk group B
     - shift
     - 538.9 (447.4 to 615.7) ps
     - 86.7 ps
     - 314.4 (254.5 to 364.3) ps
     - 64.0 ps

Skew is the spread of the registers' mean arrivals, early and late averaged. The range of insertion includes the
derates.

Floorplan
---------

The partition outline is set for 54% utilization of the routed layout. Utilization counts the placed standard cells,
without taps, fill and decap, and the macros, over the core:

    utilization = (routed cell area + macro area) / core area

The routed cells take more area than synthesis gives, because every flop becomes its scan twin and the port buffers,
clock trees, hold buffers and timing repair come on top. The floorplan stage therefore sizes the core from the
synthesized netlist, with every flop at its scan twin's size, grown by the share g that the routed layout adds:

    core area = (synthesized cell area with scan flops x (1 + g) + macro area) / 0.54

g is 7.6%, from the run "Second full pass at both levels" (2,736.7 um2 with scan flops, 2,945.4 um2 routed). The floorplan
check reads the routed DEF and holds its utilization to 54% within one point. The first synthesis, with the window at
its planned 16 tiles, gave about 16,300 cells a partition against the estimate of 22,000 and about 5,000 at the top
against 13,000, so the planned sizes are those of the table below.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - synthesized partition
     - 16,617 cells, 2,736.7 um2 with scan flops
     - synthesis of the frozen RTL
   * - partition macros
     - 2,247.2 um2
     - 8 x 8.36 x 33.6 um
   * - core area at 54%
     - 9,614.6 um2
     - (2,736.7 x 1.076 + 2,247.2) / 0.54
   * - partition core on the row and site grid
     - 122.148 x 78.840 um (9,630.2 um2)
     - aspect 1.55, rounded up to pairs of rows and sites
   * - partition die
     - 124.308 x 81.000 um (10,068.9 um2)
     - 1.08 um edge margin; the specification's goal is 10,100 um2
   * - routed utilization
     - 54.3%
     - (2,977.9 + 2,247.2) / 9,630.2, run "Release 1.0 sign-off"
   * - macro row width
     - 99.1 um
     - four facing pairs of 2 x 8.36 um with an 8.056 um channel

The placed cells of the routed layouts fall into these classes (run "Release 1.1 sign-off", from the routed
DEFs by ``scripts/cell_classes``). The top grows from 5,462 synthesized cells (sign-off's count) to 10,447 placed, mostly by the
repair of slew and setup on the nets into and over the partitions and by hold delay cells at its input ports and on its
scan hops. ``scripts/hold_buffers`` counts the hold cells by interface.

.. list-table::
   :header-rows: 1

   * - Class
     - hzf_part cells
     - hzf_part um2
     - hzf_top cells
     - hzf_top um2
   * - taps and end caps
     - 2,506
     - 73.1
     - 4,781
     - 139.4
   * - clock tree
     - 205
     - 35.6
     - 274
     - 40.1
   * - port buffers
     - 135
     - 10.2
     - 538
     - 40.7
   * - hold buffers
     - 1,109
     - 91.5
     - 1,124
     - 92.0
   * - setup and slew repair
     - 1,009
     - 91.5
     - 2,903
     - 238.0
   * - lockup latches
     - 6
     - 1.3
     - 9
     - 2.2
   * - scan flops
     - 4,060
     - 1,479.9
     - 1,880
     - 685.3
   * - flops and latches
     - 0
     - 0.0
     - 2
     - 0.6
   * - logic
     - 12,506
     - 1,267.8
     - 3,717
     - 278.1
   * - placed cells
     - 19,030
     - 2,977.9
     - 10,447
     - 1,376.9
   * - placed cells with taps
     - 21,536
     - 3,051.0
     - 15,228
     - 1,516.3

Inside the partition the eight macros stand upright in one row across the middle, in four facing pairs. Each pair has its
M4 pin edges toward an 8 um channel that holds the pair's address and read data registers. The outer pairs stand flush
with the core edges, since short rows beside a macro get no tap, which leaves 7.6 um of rows between pairs. That leaves 21.2 um above and
below the macro row. The read, crossbar and compare logic lies between the macros and the spine edge, and the FIFO and
the write path lie between the macros and the link edge. The outline is rounded up to the row and site grid.

The top is about 1.6:1, long from west to east. Partitions 0 and 1 lie north of the spine and partitions 2 and 3 south of
it. The north pair is mirrored about the x axis, so every partition has its request and verdict pins on the spine edge and
its link pins on the die edge.

.. list-table::
   :header-rows: 1

   * - Band
     - Width (west to east)
     - Height (south to north)
     - Contents
   * - west strip
     - 12 um
     -
     - intake, decode, register slave, clock muxes, reset synchronizers, scan ports
   * - partition columns
     - 2 x 124.3 um
     -
     - u_part0 and u_part2 west, u_part1 and u_part3 east
   * - channel between columns
     - 10 um
     -
     - top routing and buffers
   * - east strip
     - 26 um
     -
     - gather, counters, output register, queue macros
   * - partitions
     -
     - 2 x 81.0 um
     - u_part2 and u_part3 south, u_part0 and u_part1 north
   * - spine
     -
     - 14 um
     - request fan-out, descriptor delay line, verdict gather
   * - link port bands
     -
     - 2 x 4.32 um (16 rows)
     - link port registers, port buffers and link clock muxes at the north and south edges
   * - die
     - 284 um planned, 301.0 um built
     - 174 um planned, 189.0 um built
     - 56,888 um2 built (the specification's goal is 57,600 um2), aspect 1.59:1

The two queue macros stand upright one above the other at the west side of the east strip, centred on the spine, with
their pin edges facing east into one 8 um channel that holds the queue's address and data registers. That leaves 9.6 um
of rows along the east edge beside them for the output register and the port buffers. Every plain channel is at most
12 um wide.

Partitions route signals up to M6 and have their supply pins on M6. The top routes signals up to M7 and carries power on
M8 and M9.

Macro timing
------------

Every macro input needs 50 ps of hold, while a flop's clock-to-output at FF is about 32 ps. With the macro clock pins
balanced with their registers, each of the 1,152 macro inputs in a partition (8 macros of 144 inputs) would miss hold by
about 26 ps after 8 ps of uncertainty and take two to five buffers. The macros' clock pins (the read clock and the gated
write clock) are therefore balanced about 40 ps ahead of the registers that drive them, which gives about 14 ps of hold
slack at the inputs. The input paths lose the 40 ps of setup, which their registers in the pin channel can spare, and
the read data path gains it.

Each macro's write clock is gated when no write is pending. It pulses at exactly the edges at which the macro's write
enable is high, in the tile store and in the output queue alike. The macros' read and write enables are held off while
scan_en is high.

Power and IR drop
-----------------

The static drop limit is 3% of the supply on each rail at 1.25 times peak power, in func and shift modes. The top carries
the current from the bumps to every partition, so it gets most of the share. Static drop scales with current, so the
limits at the workload's own power are the shares divided by 1.25.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x peak
     - Limit at workload power
   * - hzf_part
     - 0.6%
     - 0.48%
   * - hzf_top
     - 2.4%
     - 1.92%
   * - total
     - 3.0%
     - 2.4%

Power comes from a bump array at 50 um pitch over the whole block, with VDD and VSS alternating in a checkerboard. The
grid holds as many bumps as fit with each 16 um pad inside the die, centred on it, so over the 301.0 x 189.0 um die as
built it holds 6 columns and 4 rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - bump columns, x
     - 6, at 25.5 + 50 i um (i = 0 to 5)
   * - bump rows, y
     - 4, at 19.5 + 50 j um (j = 0 to 3)
   * - bumps
     - 24, 12 VDD (i + j even) and 12 VSS
   * - area served by each bump of a rail
     - about 4,740 um2 (56,888 um2 over 12)

The M8 and M9 straps are sized by calculation for the top's share, and each bump is fed as a pad-sized set of points.
Sign-off power adds nothing to the macros' Liberty power, which already charges about 3 mW for a clock port at full rate.

The project's IR script (``make own-ir_peak``) solves the static drop of both rails at both levels on the routed layouts,
at the typical corner with the extracted wires. The partition is fed at its supply pins. The top is fed at the bumps, and
each partition copy draws the partition's own power of the same mode at its pins. Static drop is linear in the current,
so the drop at the analysed power is multiplied by 1.25 and compared with the level's share.

Functional activity comes from the testbench's workload run, which sustains one chunk per core cycle and one update per
link cycle on all four links. The simulator dumps the whole run, and the script takes its busiest window of 128 core
cycles (113.8 ns) within the 6,800 cycles in which the bench measures the full rate. Windows are ranked by the
transitions of the level's register outputs, macro outputs and input ports. Each partition copy is ranked on its own,
and the busiest copy stands for all four. The transitions are a proxy for power, so another window can draw slightly
more than the one taken. The window is long against the settling of the supply network, whose package
resonance lies at some tens to a few hundred MHz, so its mean current acts as a steady load. A longer window would
average the busiest stretch of the stream with quieter ones. Bursts shorter than the window belong to a dynamic
analysis, which the project does not run.

The window's activity is written as SAIF on the register, macro and input pins of the routed netlist, which keep their
RTL names, and is read in the layout tool with the level's scope in the bench (``hzf_power_tb/bench/dut/u_part2`` for a
partition). The layout tool propagates it through the logic, and the clock nets take the activity of their clocks. The
script fails when fewer than 95% of those pins are annotated. The pins left out are the scan lockup latches, which the
RTL does not hold, and the clock ports.

Shift activity is statistical. Every flop toggles in half of the shift cycles at 400 MHz, as do the scan inputs, and the
other inputs are held.

Two inputs make every figure of the script an estimate. Each register file macro is counted at 3.5 mW at the full core
rate (119 mW for the 34 macros), scaled to the mode's clock (1.244 mW in shift), in place of its Liberty power. The
register file has typical views only, so the analysis runs at the typical corner alone.

The script in the run "Release 1.1 sign-off", on the layouts of commit d70f6f7, gave the figures below. Power is what
the level's grid carries, which is its standard cells, its macros at the estimate and, at the top, the four partitions
at the partition's figure of the mode. Both levels draw more in func than in shift.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Power
     - Standard cells
     - VDD at 1.25 x peak
     - VSS at 1.25 x peak
     - Share
   * - hzf_part
     - func
     - 41.6 mW
     - 13.6 mW
     - 0.245%
     - 0.305%
     - 0.6%
   * - hzf_part
     - shift
     - 17.7 mW
     - 7.7 mW
     - 0.094%
     - 0.116%
     - 0.6%
   * - hzf_top
     - func
     - 181.0 mW
     - 7.1 mW
     - 1.018%
     - 1.068%
     - 2.4%
   * - hzf_top
     - shift
     - 75.2 mW
     - 1.9 mW
     - 0.457%
     - 0.421%
     - 2.4%

In that run the partition's window was u_part2's, from cycle 838 of the full-rate phase, at 1.24 times the phase's mean
transitions, and the top's began at cycle 9, at 1.02 times its mean. The dump annotated 4,698 of the partition's 4,706
register, macro and input pins, and the layout tool propagated activity to 14,763 of its nets (207 clock nets take their
clocks'). At the top the dump annotated 2,492 of 2,507 pins, and 8,444 nets were propagated. ``make ir-maps`` draws
both rails of both levels in both modes from the same run, full red at the level's share.

Scan
----

Scan uses muxed scan flops. Every chain stays within one stagger group, a level's chains are within 10% of each other in
length, and no chain ends on the first stage of a synchronizer. The kit's scan flop has only an inverted output, so each
hop inverts. The two scan-enable registers at the top are the only flops left out of scan. The flops that release 1.2
adds by its ECO (CTRL.die_bypass and the three write data bits behind it) are scan flops too. They are stitched into a
top chain of group A, beside the register slave's flops, and the chain and group limits above hold on the ECO's
netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Group
   * - u_part0, u_part2
     - 8 each
     - scan_in[8p+i], scan_out[8p+i] for partition p, i = 0 to 7
     - A
   * - u_part1, u_part3
     - 8 each
     - scan_in[8p+i], scan_out[8p+i] for partition p, i = 0 to 7
     - B
   * - top
     - 3
     - scan_in[32+j], scan_out[32+j], j = 0 to 2
     - A
   * - top
     - 3
     - scan_in[32+j], scan_out[32+j], j = 3 to 5
     - B

Group B shifts on the falling edge of scan_clk, so its scan ports (bits 8 to 15, 24 to 31 and 35 to 37) are timed against
the falling edge, and the tester drives and strobes them half a period after group A's. scan_en passes two non-scan
flops at the west end, one for each group, and each drives its group's scan-enable tree. Group A's flop samples the
scan_en port on the rising edge. Group B's flop samples the output of group A's on the following falling edge, so group
B's shift window follows group A's by half a period, as its scan data do.

The tester changes scan_en after a rising edge of scan_clk, within 40% of the period. Group A's flops take the new value
from the second rising edge after the change (one period of pipeline), and group B's flops from the falling edge half a
period later. Group B therefore shifts exactly as many times as group A between two changes of scan_en. A group-B flop
that sampled the port directly, on the falling edge, would take the new value half a period before group A's and one
shift edge early, so every group-B chain would be loaded one bit short.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - chunk rate
     - one chunk per core cycle (100%)
     - bench workload run
   * - update rate
     - one message per link cycle on every link (100%)
     - bench workload run, lowest link
   * - latency, input register to output register, queue empty
     - at most 11 core cycles
     - bench workload run
   * - SLVT cells
     - at most 35% of cells
     - project script
   * - static IR drop
     - as in Power and IR drop, func and shift
     - sign-off and project IR script
   * - partition utilization
     - 54%
     - project floorplan check
   * - scan chain lengths
     - within 10% at each level
     - project scan check
   * - stagger of shift edges
     - at least 1.0 ns at SS and FF
     - project stagger check

Speed grade at 1.25 GHz
-----------------------

The speed grade runs the RTL of release 1.2 at 1.25 GHz. Both levels are laid out again, as the levels ``hzf_part_1250``
and ``hzf_top_1250`` of the modules ``hzf_part`` and ``hzf_top``, on the same die (top 301.0 x 189.0 um, partition 124.3
x 81.0 um) with the same ports, pins, bumps and power grid. The latency stays at 9 core cycles, and no pipeline register
is added. A register in a partition's cone would move its verdict a cycle away from the descriptor that the top's delay
line brings to edge 8, so a stage could only come with a new RTL release that lengthens the delay line as well, with
its own review.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Modes
   * - core_clk
     - 800 ps (1.25 GHz)
     - port
     - func
   * - axi_clk
     - 1600 ps
     - port, core_clk divided by two with rising edges aligned
     - func
   * - link0_clk to link3_clk
     - 1000 ps
     - ports, asynchronous to core_clk and to each other
     - func
   * - scan_clk
     - 2500 ps (400 MHz)
     - port, from the tester, with the stagger groups A and B of release 1.2
     - shift, capture

The corners, the uncertainty (25 ps setup, 8 ps hold), the OCV (5%, and 10% on the macros), the modes, the clock
distribution and the stagger of the shift edges stay as in release 1.2. The port budgets are physical and keep their
values: 356 ps for the chunk intake, 444 ps for the routed chunks, 450 ps for the links and 1000 ps in the test modes.
The register slave keeps 50% of its own period (800 ps). The top's scan ports are timed in func at 40% of the core
period, 320 ps.

Cycle budget at SS
~~~~~~~~~~~~~~~~~~

The figures come from the flat timing of release 1.2's routed layouts in func at SS, with the top, its four partition
copies and the layout tool's extraction. For each edge the table gives the worst path into that edge's registers. Its
arrival runs from the launching register's clock pin, or from the port, to the data pin with the late derate. Every path
is a single-cycle path whose capture edge comes 88.8 ps earlier at the grade, so its slack at 800 ps is the slack at
888.8 ps less 88.8 ps. The same layouts timed again with the grade's periods and budgets gave exactly these figures.
Sign-off, with its own extraction and each level timed alone, gives between 13 ps less and 27 ps more on the same paths.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 10 24

   * - Edge
     - Worst path
     - Arrival
     - Slack at 888.8 ps
     - Slack at 800 ps
     - Means that close it
   * - 0
     - chunk_in_data to the chunk input register
     - 271.7 ps
     - +156.6 ps
     - +67.8 ps
     - none needed
   * - 0
     - chunk_in_valid to the occupancy counter
     - 347.8 ps
     - +75.0 ps
     - -13.8 ps
     - placement of the counter at the intake ports
   * - 1
     - chunk input register through decode to the request register (request_valid)
     - 769.9 ps
     - +43.4 ps
     - -45.4 ps
     - new synthesis and placement of the cone that the ECO of release 1.2 patched, Vt swap, sizing
   * - 2
     - request register over the spine to u_part3's request register
     - 621.7 ps
     - +134.5 ps
     - +45.7 ps
     - none needed
   * - 3
     - request register to the lane map (lane_counted_carry)
     - 731.7 ps
     - +72.9 ps
     - -15.9 ps
     - Vt swap, sizing of the tile_y_min fan-out
   * - 4
     - read enable register to the macro
     - 366.0 ps
     - +415.1 ps
     - +326.3 ps
     - none needed
   * - 4
     - configuration to the region port's owner flag (port_counted)
     - 664.3 ps
     - +161.3 ps
     - +72.5 ps
     - none needed
   * - 5
     - macro read access to the read data register
     - 240.6 ps
     - +597.6 ps
     - +508.8 ps
     - none needed
   * - 5
     - region slot register through the region store read to the entry register
     - 750.0 ps
     - +86.8 ps
     - -2.0 ps
     - Vt swap, sizing of the slot's fan-out
   * - 6
     - bank crossbar into the lane registers
     - 668.2 ps
     - +141.0 ps
     - +52.2 ps
     - none needed
   * - 6
     - region compare into the region verdict
     - 641.4 ps
     - +150.7 ps
     - +61.9 ps
     - none needed
   * - 7
     - lane compare and reduction into the verdict register
     - 728.6 ps
     - +79.5 ps
     - -9.3 ps
     - Vt swap of the compare chain, sizing of the z_key fan-out
   * - 8
     - verdict register over the spine to the gather register
     - 285.5 ps
     - +476.2 ps
     - +387.4 ps
     - placement of the gather registers (gather pair)
   * - 9
     - gather register to the counters
     - 684.3 ps
     - +118.3 ps
     - +29.5 ps
     - placement of the gather registers (gather pair)
   * - 9
     - gather register to the queue macros' write data
     - 578.2 ps
     - +146.9 ps
     - +58.1 ps
     - none needed
   * - 9
     - gather register to the output register
     - 634.1 ps
     - +182.0 ps
     - +93.2 ps
     - none needed
   * - 9
     - route_out_credit to the credit register
     - 302.3 ps
     - +45.2 ps
     - -43.6 ps
     - hold cells to their need, Vt swap (see route_out_credit)
   * -
     - link FIFO read pointer through the read mux into the update register (partition)
     - 761.2 ps
     - +56.7 ps
     - -32.1 ps
     - sizing of the read pointer's fan-out, hold cells to their need
   * -
     - core reset synchronizer to u_part1's update logic
     - 672.1 ps
     - +83.5 ps
     - -5.3 ps
     - sizing and placement of the reset's fan-out at both levels
   * -
     - applied configuration to u_part1's configuration register
     - 680.8 ps
     - +89.2 ps
     - +0.4 ps
     - sizing of the top's cfg wire to the east partitions (nine repair buffers and an inverter)

At 800 ps as laid out, edge 1, the counter clear (AXI and core clocks), route_out_credit and the partition's read of its
link FIFO lack 32 to 51 ps each, and edges 3 and 7, the occupancy counter, the region store read and the core reset lack
2 to 16 ps each, and the applied configuration into the partitions keeps under 1 ps. Edges 2, 4, 6 and 8 and the
macro read keep at least 45 ps. SLVT cells are 1.5% of the partition's
cells and 8.9% of the top's in release 1.2, against the limit of 35%, so same-footprint Vt swaps are the first means on
every cone.

AXI and core clocks
~~~~~~~~~~~~~~~~~~~

Every rising edge of axi_clk coincides with a rising edge of core_clk. A path from the AXI domain into the core domain
therefore has one core period from its launch to the next core edge, and a path from the core domain into the AXI domain
has one core period from the core edge between two AXI edges to the next AXI edge. Both are ordinary paths of 800 ps,
the counters' and status read paths into s_axi_rdata included.

.. list-table::
   :header-rows: 1

   * - Direction
     - Worst path
     - Arrival
     - Slack at 888.8 ps
     - Slack at 800 ps
   * - AXI to core
     - counter clear to the counter flops
     - 714.8 ps
     - +38.1 ps
     - -50.7 ps
   * - AXI to core
     - register slave's configuration to the applied configuration
     - 661.2 ps
     - +116.0 ps
     - +27.2 ps
   * - core to AXI
     - u_part3's sts_sweep_busy into s_axi_rdata
     - 591.5 ps
     - +174.0 ps
     - +85.2 ps
   * - core to AXI
     - counters into s_axi_rdata
     - 420.9 ps
     - +351.4 ps
     - +262.6 ps

In release 1.2 the counters were placed in the west strip beside the register slave, about 25 um from the counter clear
register, and the clear's delay lies in its fan-out. It passes two buffers, a hold cell (61 ps) and the counters' reset
gate, and then a chain of seven buffers (346 ps) that drives the 256 counter flops. The grade keeps the counters and the
clear register there, beside each other, so that any long wire lies on the AXI to AXI path ahead of the clear register,
which has +1,122 ps at 1600 ps. The counters are clocked one buffer later than the core clock's mean arrival (about 25
ps at SS), which the clear and the gather registers' paths into them gain, while the counters' reads into s_axi_rdata
keep over 200 ps in this estimate. As laid out they keep +114.6 ps at sign-off (u_counters.kept_count[73] into
u_axi.s_axi_rdata[9], run "Release 2.0 sign-off").

On the same layout sign-off reads the counter clear into the counters at +55.2 ps (into
u_counters.dropped_count[63]). The +125.1 ps that its slack table gives at that endpoint belongs to core_rst_n, which
reaches the counters through the same gate and is bounded on its own, with no clock latency. Flat timing read the clear
at +44.8 ps, because the layout tool timed the two inputs of each test clock mux that carry one clock as switching
together. Taken one at a time, as sign-off's timer takes them, it reads +55.9 ps. Release 2.1 takes the counters' late
clock back (section Clock skew of release 2.1), and its figures are those of the run "Release 2.1 sign-off".

Gather pair
~~~~~~~~~~~

Edges 7 to 8 and 8 to 9 have one budget, the two core periods from the verdict register's launch to the capture at edge
9, and the position of the gather registers along the spine divides it. In release 1.2 they stand 89 to 145 um from the
west edge, which leaves +387.4 ps at 800 ps for edge 8 and +29.5 ps for edge 9 (into the counters). No clock skew is
taken at the gather registers, because the output register is a port register timed from the mean arrival, and the
gather flops are in stagger group B, whose latest edge sets the stagger. In release 2.0 edge 9 into the counters gained instead
from the counters' later clock. Release 2.1 takes that clock back and keeps the carry between the counters' halves out
of the path (section Registers of release 2.1). Placing the gather registers and the counters in the east strip overflowed the global routing
at the spine's east end, so the grade leaves them where placement puts them along the spine and in the west strip.

route_out_credit
~~~~~~~~~~~~~~~~

route_out_credit keeps its port budget, 444 ps at most and 0 ps at least from the mean arrival, and the path to the
credit register gets the remaining 356 ps of the core period at SS, setup and uncertainty included. Its minimum delay is
fixed by hold in shift at FF, where the port may change at the scan clock's fall.

.. list-table::
   :header-rows: 1

   * - Figure, release 1.2
     - Value
   * - setup slack in func at SS, sign-off
     - +46.5 ps (-42.3 ps at 800 ps)
   * - share of the core period after the port budget, used / available, sign-off
     - 398.3 / 444.8 ps (356.0 ps available at 800 ps)
   * - five hold cells on the path, delay at SS / FF
     - 231.4 / 91.6 ps
   * - hold slack in shift at FF, sign-off
     - +17.9 ps

Each picosecond of hold delay at FF costs about 2.5 ps of setup at SS on this path, while a clock that reaches the credit
register earlier costs setup and hold only in the ratio of the tree's delays at the two corners, about 1.8. The grade
clocks the register one tree level earlier, the most that sign-off's port skew of 40 ps allows. In release 2.0 the
routed repair then added one named super-low threshold buffer ahead of it (about 10 ps at FF, 18 ps at SS), since the
flow, whose port reference register differed from sign-off's, read this hold about 15 ps short and would not repair it.
Release 2.1 budgets one fixed delay cell there instead (section Clock skew of release 2.1).

Partition interface budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget counts from the mean arrival of core_clk at the top's registers, 394.8 ps at SS in release 1.2. For an
input the outside use runs from that mean to the partition pin, through the driving register's clock-to-output and the
top's wire, and the inside use from the pin to the capturing register, setup and uncertainty included. For an output the
inside use runs from the mean to the pin and the outside use from the pin to the top's capturing register. Each use is
the worst of the four partition copies in the flat timing of release 1.2.

A budget binds only the partition's own layout, which gets the rest of the period inside. The top is timed against the
partition's timing views, and flat timing checks every whole path across the pins. Each budget is therefore release
1.2's scaled with the period (800/888.8, rounded to 5 ps), so that the partition keeps the share of the cycle that its
layout was built for and loses the same 10% as every cone. The inside share then exceeds the measured inside use by 13
to 306 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget outside
     - Share inside
     - Measured use in release 1.2, outside / inside
     - Release 1.2 budget
   * - req_*
     - 450 ps
     - 350 ps
     - 498.9 / 255.6 ps
     - 500 ps
   * - cfg_*
     - 270 ps
     - 530 ps
     - 575.8 / 224.0 ps
     - 300 ps
   * - core_rst_n
     - 360 ps
     - 440 ps
     - 378.5 / 426.8 ps
     - 400 ps
   * - rsp_hidden, sts_*
     - 495 ps
     - 305 ps
     - 584.2 / 211.8 ps (rsp_hidden alone 242.6 / 171.2 ps)
     - 550 ps
   * - scan_in, scan_out in func
     - 504 ps
     - 296 ps
     - 530.7 / 258.9 ps in, 543.6 / 262.7 ps out
     - 560 ps

The link ports keep their 300 ps on link_clk. The top's use exceeds the budget on the request, configuration, status
and scan ports, as it did in release 1.2 on the configuration and status ports, because the top closes against the
views. Its cfg wire to the east partitions passes a chain of nine repair buffers and an inverter. The worst outside use of
the status group is sts_link_error of u_part1 into the event stretch, and the worst inside use sts_sweep_busy of u_part2.

Budgets split at the middle of the margin that the two uses leave in 800 ps, (800 ps + outside use - inside use) / 2,
were tried first: 520, 575, 375, 585 and 540 ps. They left the partition 1 to 3 ps of room inside on the configuration
and verdict ports, and hold on cfg_reverse_z in shift at FF against a share of 225 ps. The partition's layout then read
+13.7 ps of setup and +1.7 ps of hold at sign-off, under the grade's margins of 15 and 5 ps (run "Layout of the 1.25 GHz
grade"), so the scaled budgets were kept.

Scan ports in func
~~~~~~~~~~~~~~~~~~

The scan ports carry nothing in func but are timed so that no endpoint is left open. At the top they keep 40% of the
core period, 320 ps. At the partition the budget is release 1.2's scaled with the period, 504 ps in both directions,
which covers the top's 320 ps and its wire between the scan port and the partition pin, up to 210.7 ps in and 223.6 ps
out in release 1.2.

Crossings and raw resets
~~~~~~~~~~~~~~~~~~~~~~~~

Every maximum delay on a crossing or a raw reset is one core period, 800 ps, at both levels. A Gray pointer changes at
most once in 800 ps. With its bits' delays bounded to that period, and their registers' clocks within the partition
tree's spread (126 to 172 ps at SS), a sample mixes only two neighbouring values, which differ in one bit, as long as
the bits' paths and that spread stay inside the period. The pointers' paths take at most 589 ps at SS in release 1.2's
layout (the bound's slack below), so they do by over 60 ps.

.. list-table::
   :header-rows: 1

   * - Bounded paths
     - Slack at 888.8 ps
     - Slack at 800 ps
   * - FIFO words and write pointer into the core domain
     - +300.5 ps
     - +211.7 ps
   * - read pointer and core reset into the link domain
     - +388.0 ps
     - +299.2 ps
   * - raw resets
     - +171.5 ps
     - +82.7 ps

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The rule of the interface specification (Windowren-HZF ports and registers, section Resets) stays. The core and link
resets are held for at least twice their need in whole cycles at every ratio of the clocks, and the AXI reset as long
in time as the core reset at the rated clocks. At
800 ps the core reset needs 4 link cycles to reach the link side, 1 link cycle to apply it and 3 core cycles to bring
the zero pointer back, 7.4 ns in all, and 18 core cycles (14.4 ns) fall short of twice that. A link reset needs 3 core
cycles to reach the core side, 1 core cycle to apply it and 3 link cycles to bring the zero pointer back, 6.2 ns.

.. list-table::
   :header-rows: 1

   * - Reset
     - Need
     - Minimum length
     - Release 1.2
   * - core_rst_n
     - 7.4 ns, 10 core cycles
     - 20 core cycles (16.0 ns), and at least 10 link plus 6 core cycles
     - 18 core cycles (16.0 ns), and at least 10 link plus 6 core cycles
   * - axi_rst_n
     - 2 axi cycles (3.2 ns)
     - 10 axi cycles (16.0 ns)
     - 9 axi cycles (16.0 ns)
   * - linkN_rst_n
     - 6.2 ns, 7 link cycles
     - 16 link cycles (16 ns), and at least 6 link plus 8 core cycles
     - 16 link cycles (16 ns), and at least 6 link plus 8 core cycles

The testbench keeps release 1.2's reset lengths in cycles at the grade's period: 18 core cycles and 9 AXI cycles (14.4 ns
each) and 16 link cycles, which still hold every reset for more than its need. The lengths above are those that the
integration notes give.

Power, area and hold
~~~~~~~~~~~~~~~~~~~~

The IR script counts each register file macro at 3.11 pJ per core cycle, the 3.5 mW of release 1.2 at 1.125 GHz. In func
at 1.25 GHz that is 3.89 mW a macro (132.2 mW for the 34), and shift keeps 1.244 mW at 400 MHz. Power at the workload
must stay at or under 210 mW. Release 1.2's 171.8 mW scales to about 191 mW.

The partition keeps its outline, so its placed cells stay under 3,049 um2, which gives (3,049 + 2,247.2) / 9,630.2 =
55.0%, the upper end of the floorplan check's band of 54% within one point. Release 1.2 placed 2,977.9 um2.
Same-footprint Vt swaps come first. Upsizing on a critical cone is paid for by downsizing off the critical cones, and
the hold cells are counted after every swap round, because faster cells raise the hold need.

Hold is repaired at the mode and corner that bind each path. The hold delay on a path may exceed what its input budget
and the spread of the clock trees need by at most 15 ps, so a path that carries hold cells keeps at most 15 ps of hold
slack there. Any more is paid for in setup at SS.

Implementation of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's layout takes the means in the order given above, with these settings of its own (``flow/*_1250.*``):

* wire estimates and extraction scaled to sign-off's, layer by layer, from a net-by-net comparison of release 1.2's
  layouts (run "RC correlation on release 1.2");
* the partition's routed repair aimed at +18 ps, which its correlated extraction reads within a few picoseconds of
  sign-off;
* a leakage recovery stage after the routed repair, which takes low and super-low threshold cells with slack to spare
  back to the regular threshold in rounds from 150 down to 35 ps of slack, same footprint only, and leaves clock cells
  and registers alone;
* at the top, the occupancy counter in the west strip at the intake ports, and the credit counter with the queue's
  pointers and count in the east strip beside the queue;
* useful skew within the 40 ps that sign-off allows a port register: the credit register one tree level earlier, and
  in release 2.0 the occupancy counter one clock buffer later and the counters, which are no port registers, one
  buffer later;
* one hold cell ahead of the credit register (route_out_credit), named in release 2.0 and a fixed delay cell from
  release 2.1.

The die, the pins and the partition outline come from release 1.2's routed layouts through generated pin scripts, and
the top's frozen check compares ports, pins, pin order and outline with the ECO'd top. The attempts, failed ones too,
are in the run "Layout of the 1.25 GHz grade".

Registers of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 restructures the grade's critical cones at the top. The queue count, the queue's write and read pointers,
the credit count and the intake's occupancy count are formed ahead (one up and one down, or one for each release count)
and chosen by queue_write, queue_read, the credit's add and take, and accept. credit_held and queue_nonempty, which
release 1.2 forms as an OR over the credit count and the queue count, become registers of their own. The counters' high
halves add their carry from a registered flag of the low half, one flag for each count and die, so that no increment
carries across all 32 bits in one cycle. Each added register holds a function of other registers in every functional
cycle after a reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Invariant
     - Reset
     - Next value
   * - u_output.credit_held
     - credit != 0
     - 0, with credit, by the core reset
     - credit_added | (credit_held & ~(credit_taken & (credit == 1)))
   * - u_output.queue_nonempty
     - queue_count != 0
     - 0, with queue_count, by the core reset
     - ~(queue_count == 255) on a write alone, ~(queue_count == 1) on a read alone, else unchanged
   * - u_counters.kept_low_full[d]
     - kept_count[d][15:0] == 16'hffff
     - 0, with the counts, by the core reset and by counter_clear
     - kept_count[d][15:0] == 16'hfffe at an increment of die d, else unchanged
   * - u_counters.dropped_low_full[d]
     - dropped_count[d][15:0] == 16'hffff
     - 0, with the counts, by the core reset and by counter_clear
     - dropped_count[d][15:0] == 16'hfffe at an increment of die d, else unchanged

The credit count moves by at most one each way in a cycle, so credit_held's next value follows from the flag of a count
of one. A take needs credit_held (bypass and queue_read both include it), so a take never finds the count at 0. The
queue count also moves by at most one each way, and a write and a read in the same cycle leave it as it is, so
queue_nonempty follows from the flags of a count of one and of 255. queue_read and the queue's empty test, and through
it bypass, read the register in place of an OR over the count. The 8-bit count would wrap from 255 to 0 on a write
alone as release 1.2's does, and the register follows it there too, although the intake's back-pressure keeps the count
within the queue's 128 entries.

The added registers are scan flops on the top's chains of group B, like the counts whose function they hold. After
shift each holds whatever the chain brought, which need not meet its invariant. Capture forms its next value from that
state, so it can differ from the value that release 1.2's logic would capture, and the grade's test patterns must come
from the grade's own netlist. Functional operation resumes only after a core reset, which clears each register together
with its count and must meet the section Minimum reset lengths. A counter clear also restores the flags' invariant.

``make formal-grade`` proves the invariants and the restructure with the open formal tools, on the patched sources
that the flow builds, and fails on anything but a proof (a counterexample, an undecided induction, an error or the
10-minute time-out). It runs in ``make check`` and ``make signoff``, one proof at a time with two solver processes, and
takes about 20 s from an empty build, most of it for the equivalence.

.. list-table::
   :header-rows: 1

   * - Proof
     - Design
     - Claim
     - Method
   * - credit
     - the grade's output block alone
     - credit_held == (credit != 0) and queue_nonempty == (queue_count != 0) in every cycle after the first cycle with
       reset_n low
     - k-induction, 8 steps
   * - counters
     - the grade's counters alone, where they have the flags
     - each flag's invariant in every cycle after the first reset or counter clear
     - k-induction, 8 steps
   * - equivalence
     - release 1.2's patched top against the grade's top
     - every output equal in every cycle from a common reset
     - k-induction, 2 steps, over 141 register pairs (2,597 bits) and the added registers, with 50 outputs and
       partition and memory inputs (310 bits) compared

The equivalence claims that each register of release 1.2's top equals the grade's register of the same name, and that
each added register meets its invariant. These claims hold at a common reset, and the proof shows that they hold again
after any cycle that starts from a state that meets them, and that in every such state the top's outputs and the
inputs of the partitions and queue memories are equal in both tops. The proofs assume the following.

* The four partitions and the two queue memories are the same modules in both tops and are left out as black boxes.
  Both tops take the same box outputs in every cycle, which holds for boxes whose inputs have been equal since they
  started in the same state.
* At the common reset every register pair is equal. The reset gives this to registers with a reset, and registers
  without one (data registers and the two scan-enable registers) power up alike in both tops. Each added register meets
  its invariant, which its own proof shows for every cycle after a reset.
* Every input is free, the clocks, test_mode and scan_en among them. The solver lets each clock rise or fall at any
  step on its own, through the top's clock muxes and the scan clock's inverter, so the claims hold whatever the clocks'
  phases. The top's chains are stitched by placement and are not in the RTL, so shift and capture are outside the
  proofs.

Clock skew of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

With the cones restructured, the grade's top takes back the late clocks that release 2.0 gave the occupancy count and
the counters, one clock buffer each, and the clock tree stage balances both with the other registers of their tree.
Only u_output.credit_pulse keeps a skew, because its early clock is what holds route_out_credit. With no skew the flow
read the input's hold at -33.5 ps, and at the mean arrival it would read about -13 ps.

The credit register is clocked one level up its tree, as in release 2.0, which keeps it within sign-off's port skew of 40 ps.
The rest of its hold is budgeted as one fixed delay cell, an HB4xp67 named
``hold_fixed_u_output_credit_pulse__DFF_P__D``, which the clock tree stage inserts ahead of the register's data pin
once the tree is built. The cell is marked dont_touch, so no later repair sizes, moves or removes it. It replaces
release 2.0's super-low threshold BUFx2, which the routed repair inserted. Each picosecond of hold delay at FF costs
about 2.5 ps of setup at SS in func on this path, which release 2.0 left at +37.0 ps. The path's setup and hold in every
mode at SS and FF are recorded in the run "Release 2.1 sign-off".

Scan-enable trees
~~~~~~~~~~~~~~~~~

Each stagger group's scan enable is distributed like a slow clock. Once scan stitching has connected the scan flops,
the layout removes the buffers that placement put on the net behind the group's enable gate (the register's output
gated with test_mode) and builds a buffer tree from the gate to the scan-enable pins of the group's top flops and
partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Loads per buffer
     - Extent of the loads (width plus height)
   * - leaves
     - BUFx4
     - at most 24
     - at most 100 um
   * - trunk, as many levels as needed to come to 6 loads or fewer
     - BUFx12f
     - at most 6
     - at most 150 um
   * - middle
     - BUFx12f, one at the middle of the last level's loads
     - all of that level
     -
   * - root
     - BUFx12f, at the enable gate
     - 1
     -

Each level splits its loads at the median of their longer side until every cluster meets both limits, and places one
buffer at each cluster's centroid. Group B's scan-enable register stays on group A's gate net beside the root buffer, so
the half-period hand-over into it takes no tree delay. The trees' cells and nets are marked dont_touch and every later
repair keeps them. Each net is named apart from its cell, because sign-off's netlist readers refuse one name for both.

The aim is at least +600 ps of setup at SS in capture on the scan-enable paths alone: the scan_en port into each
group's register, the hand-over from group A's register into group B's, and each tree's endpoints. The capture mode's
own worst figure is set by the test ports, which keep 1000 ps, 40% of the scan period, as they do in shift (+361.4 ps
at SS in release 2.0). That figure can't reach +600 ps and is recorded beside the aim. The project's own checks report
each tree's insertion from its register's clock and its spread at SS and FF, with no limit. In release 2.0 the repairs
had built group A's enable into a chain of 18 buffers and a hold cell, 1.04 ns long, with group B's register at its far
end, and the hand-over kept +81.5 ps against release 1.2's +746.6 ps.

Spare cells
~~~~~~~~~~~

The grade's top carries 111 spare cells for later metal-only changes, about 1% of its cells, in three regions of 37
cells. Each region holds the same mix, drawn from the gates that release 1.2's functional ECO added. The library has no
mux cell, so an AO22x1 with one of the spare inverters on its select stands for a two-input mux.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per region
   * - INVx2
     - 4
   * - BUFx4
     - 3
   * - NAND2x1, NOR2x1
     - 4 each
   * - AOI21x1, OAI21x1
     - 3 each
   * - AO22x1
     - 3
   * - XOR2x1
     - 3
   * - flip-flops, SDFHx1 scan flops once swapped
     - 4
   * - TIELOx1 ties
     - 6

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Stagger group of the flops
   * - west intake
     - 2.16 60.0 14.16 85.0
     - A, on the clock of u_intake.input_valid
   * - spine
     - 150.0 88.5 200.0 100.5
     - B, on the clock of u_output.route_out_valid
   * - east strip
     - 274.0 10.0 298.0 35.0
     - B, on the clock of u_output.route_out_valid

Every input of a spare gate and the data input of every spare flop is tied low. Each tie takes at most 12 inputs, so a
region's 63 tied inputs need six ties. Outputs are left open. The flops are placed on their group's clock, and scan swap
and stitching turn them into scan flops on that group's top chains, so the scan check finds no flop off a chain. With the 12 added
flops the top's chains must still stay within 10% of each other. The gates, the ties and the tie nets are marked
dont_touch. The flops are not, since stitching still connects them. The spares are counted in the top's cells, area
and power. Sign-off needs no allowance for them, and its structure, LVS, equivalence, RTL and gate-level simulation
checks pass with no entry for them.

Flow margins of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's aims at sign-off stay 15 ps of setup and 5 ps of hold at both levels. Release 2.0's flow read the top's
worst setup endpoint 11.8 ps above sign-off and its inputs' hold below it. The grade top's flow therefore times the
layout as sign-off does where the two were seen to differ, and keeps the margins below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - timing of a gate's inputs
     - each input on its own, at every stage, in the port reference check and in flat timing
     - The test clock muxes take one clock on two inputs, and the layout tool times such inputs together by default.
       Taken one at a time, the flow reads the occupancy path at -33.9 ps where sign-off reads -36.1 ps on the same
       layout, and the counter clear at +55.9 ps against +55.2 ps (+44.8 ps before).
   * - port reference
     - sign-off's register set, chosen for each mode and corner (``constraints/hzf_top_1250_port_reference.sdc``)
     - The flow chose one register for both corners from rising-edge flops alone, and read route_out_credit's hold in
       shift at FF 19.1 ps below sign-off.
   * - constraints in the routed stages
     - read once the wires are known
     - A reference chosen on placement estimates read the functional chunk_in and scan_in groups 4 ps further from
       sign-off.
   * - routed extraction
     - each net's capacitance scaled by its size, from 0.90 under 0.5 fF to 1.08 above 16 fF
     - Sign-off's extraction gives small nets less capacitance and long nets more, and the flow read a long scan
       input into an east partition 30 ps above sign-off.
   * - setup margin of the routed repair, the ECO stage and the leakage recovery
     - 26 ps
     - the aim of 15 ps, and 11 ps that sign-off reads below the flow on its 20 worst endpoints
   * - setup margin added on port paths
     - 10 ps
     - Sign-off puts the core clock's mean arrival at SS 15 ps later, which port budgets count from.
   * - hold repair
     - on the routed wires alone
     - On global routes the flow read the credit register's input 60 ps short, and its repair there took that path's
       setup to -142 ps.
   * - hold margin between registers
     - 6.5 ps, with no padding of ends that meet it
     - A margin of 6 ps on every end took the top from 954 to 4,191 hold cells.
   * - hold margin on inputs
     - 6 ps, as 6 ps less minimum input delay
     - the aim of 5 ps and 1 ps more

The port reference is shown to agree with sign-off before the repair relies on it. The project's check
``own-1250-port_reference`` opens the routed top as the routed repair does and fails when an input group's worst hold at
FF differs from sign-off's by more than 5 ps. ``own-setup_correlation`` reports the flow's setup at func SS on
sign-off's 20 worst endpoints of the same layout against an aim of 10 ps. The inputs may keep at most 15 ps of hold
beyond their need at their binding mode and corner.

The grade's partition keeps the settings of section Implementation of the grade, and its hold repair no longer pads
ends that already meet its margin. Release 2.0's partition had 1,515 hold cells against release 1.2's 1,109, and the
padding of ends that met the margin added them, not the threshold swaps. The hold margin itself stays at 10 ps.

Release 2.2: STATUS idle
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 adds two bits to STATUS on the grade's top, made as an ECO on release 2.1's routed top.
Bit 10 (idle) is 1 when no chunk is inside the filter, and bit 11 (idle_present) reads 1 on every STATUS read. Software
reads idle to know that the filter has drained before it stops the front end's clocks or powers links down, and to tell
a filter stalled on credits (idle 0 with chunks in the queue) from one with no work. Release 2.1 reads 0 in both bits
on the same die, and so does release 1.2, so a driver checks idle_present before it polls idle. Every other cycle
behaviour at every port stays release 2.1's. The fields, the lag and the concurrency cases are given in the interface
specification (Windowren-HZF ports and registers, Registers and Concurrent requests).

Two signals that release 2.1 already forms give the function. The intake's pipeline_busy, used by the apply sequence,
covers the input register, the decode and descriptor registers, both descriptor delay lines and the gather register.
The output's queue_empty, used by the bypass, is ~queue_nonempty & ~read_pending and covers the queue and a queue read
in flight. idle is (not pipeline_busy) and queue_empty, with each term sampled at the same core edge and carried by two
registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Next value
   * - status_queue_busy
     - core_clk_b
     - ~queue_empty
   * - status_queue_empty
     - core_clk_a
     - ~status_queue_busy
   * - status_pipeline_idle
     - core_clk_a
     - ~pipeline_busy
   * - status_pipeline_idle_late
     - core_clk_a
     - status_pipeline_idle

STATUS bit 10 is status_pipeline_idle_late & status_queue_empty, and bit 11 is the constant 1 on the STATUS decode.
The registers keep their RTL names in the changed netlist, so the RTL (``eco/status_idle.patch``) and that netlist
agree register by register. The registers have no reset. A core reset empties the pipeline and the queue, and
two core edges later both stages hold the empty state, so idle follows the core and ignores the AXI reset.

The lag follows from the clocks. axi_clk is core_clk divided by two with rising edges aligned. A read address taken at
axi edge t is decoded in the next axi cycle, and s_axi_rdata loads at t + 2 core cycles. In the core cycle that ends at
that edge the second stages hold what the first stages loaded at t, which is the state of the core cycle that ends at
t. The other STATUS flags are read straight from their registers and show the core cycle that ends at the load edge.
Idle therefore lags them by exactly two core cycles.

Both terms take the same number of stages because a term registered alone would read a false idle. With no credits and
the last chunk in the gather register in cycle c, gather_valid falls and queue_nonempty rises at edge c + 1. A queue
term registered once would still hold queue_empty 1 from cycle c, and the unregistered intake term would show the
empty pipeline of cycle c + 1, so idle would read 1 with the chunk in the queue (Windowren-HZF design review, E2).

The change is an ECO on release 2.1's routed and filled layout, made as release 1.2's die bypass is made on release
1.1's. Synthesis of the patched sources gives the cones of the four new registers and of the loads of s_axi_rdata[10]
and [11], 57 cells. The ECO stage places each new register beside a register of release 2.1 on its clock and the
gates among the nets that they read, routes their nets and repairs their timing, while no cell of release 2.1 moves
or changes. The new registers are scan flops stitched beside
their neighbours on their group's top chains. Bit 11 is a constant 1 on the STATUS decode, which random patterns over
the read address rarely show, so the ECO names its pin as changed rather than finding it by comparing the two
netlists. The 111 spare cells stay unused.

The change is signed off as the level ``hzf_top_1250_eco``, with the grade's locked limits and its own frozen table
against release 2.1's routed top. The table holds the ports, pins, pin order, outline, placement and clock tree to
release 2.1's, except the four new flops and the gates that the rewired pins left without a load, and its goals allow
no cell moved or resized, at most 114 cells added and 127 removed, and at most 230 nets routed again.

The function is checked in three ways.

* The grade's bench reads STATUS in a case with no credits, at both axi phases around the edge at which the last chunk
  enters the queue, and checks idle against the model. It reads idle_present as 1, where release 2.1's bench reads 0.
  After a core reset alone it checks bit 10 against the model.
* An equivalence of release 2.1's grade top against the changed top carries a monitor flag in the miter, set when
  s_axi_rdata was last loaded by a STATUS read. Under the flag both sides are claimed equal except bits 10 and 11, where
  release 2.1's side is claimed 0. Without it every output is claimed equal.
* A property on the changed top claims that a STATUS load gives idle as the state of the core cycle that ends at the
  read's address edge.

Each proof must be seen to fail on its own planted fault: the two bits loaded on another address for the equivalence,
and an idle that ignores the queue's term for the property.

Compact derivative
------------------

Release 3.0 is a derivative for a cost-reduced I/O die that has less room for the block. It carries release 2.2's
function, die bypass and STATUS idle and idle_present included, at 1.125 GHz. Both levels are laid out anew from
synthesis in a smaller outline, and the partitions are placed at 65% utilization instead of 54%. The clocks are those
of release 1.2: core_clk at 888.8 ps, axi_clk at 1777.6 ps, the links at 1000 ps and scan_clk at 2500 ps.

Levels and sources
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sources
     - Sign-off configuration
   * - hzf_part_compact
     - hzf_part
     - ``rtl/`` as released
     - ``signoff/hzf_part_compact.toml``, with the locked limits ``signoff/hzf_part_compact.limits.toml``
   * - hzf_top_compact
     - hzf_top
     - release 2.2's status sources, the grade's sources with ``eco/status_idle.patch`` (``make status-sources``)
     - ``signoff/hzf_top_compact.toml``, with the locked limits ``signoff/hzf_top_compact.limits.toml``

Every release uses the partition's RTL as released. The top is synthesized from the status sources, so STATUS idle
is made in RTL and its four registers are ordinary registers of the top, not spare cells. The derivative changes no
RTL. Clocks, modes, uncertainty, OCV, port budgets, scan architecture, stagger groups, layer limits, bump pitch and IR
shares are those of the 1.125 GHz part (sections Clocks and modes, Power and IR drop and Scan). The bench is release
2.2's, the locked testbench with the locked patches ``eco/bench.patch`` and ``eco/bench_status.patch``, run at
888.8 ps. Releases 1.2, 2.1 and 2.2 stay as released and are rebuilt unchanged beside the derivative.

.. list-table::
   :header-rows: 1

   * - Locked goal
     - hzf_part_compact
     - hzf_top_compact
   * - die area
     - at most 8,500 um2
     - at most 49,500 um2
   * - cells
     - at most 44,000
     - at most 26,000

The flow takes the 1.25 GHz grade's improvements (sections Implementation of the grade and Flow margins of release
2.1) and runs them at 888.8 ps:

* extraction scaled to sign-off's with the grade's RC factors (run "RC correlation on release 1.2");
* port budgets counted from sign-off's reference register at each corner, at both levels;
* constraints read once the wires are known;
* the scan-enable trees of section Scan-enable trees;
* hold repair aimed at each interface's need;
* leakage recovery after closure;
* spare cells at the top, about 1% of its cells in three groups with the grade's mix and their flops on the chains
  (section Spare cells).

At the partition sign-off read an input from core_rst_n 27 ps later than the layout tool's own reference register
had it, which gave -3.4 ps, so the partition's budgets count from sign-off's register as the top's do.

Release 3.1 lays both compact levels out again with the settings below, each derived from a measurement on the compact
levels (run records "Causes of the compact partition's hold cells and power" and "Compact partition of release 3.1").
Release 3.0 had set the partition's repair and recovery at 30 ps because sign-off read the read slots into the region
test up to 11 ps below the flow on two leaves 26 ps apart. Those 26 ps were 24.6 ps of raw difference, of which 17.8 ps
is derate on the shared clock path that sign-off returns as pessimism removal; the leaves differ by 6.8 ps.

.. list-table:: Settings of the compact levels in release 3.1
   :header-rows: 1

   * - Setting
     - Value
     - Derived from
   * - constraints at the global route, both levels
     - read before the route as well as on the wires
     - with the constraints read only on the wires the router found no clock nets and routed the trees as signal
       nets; read first, it routes 208 clock nets at the partition and 307 at the top, and the partition's hold at
       the first global route went from -63.4 to -0.7 ps
   * - write clock gates of the tile store
     - on the rows past the macro's end, beside its write clock pin
     - six of eight gates stood below the macro row, 34 um from the pins, and brought the write clock up to 42 ps after
       the registers that it precedes
   * - macro clock advance
     - 40 ps, as released
     - the macros' clock pins hang on the tree's root net, so the advance is not reached; kept
   * - partition hold repair margin
     - 9 ps
     - sign-off's 5 ps, the 3.0 ps by which flat timing reads the worst end inside the partition below the block
       alone, and the 0.7 ps that sign-off read below the flow on the first attempt
   * - partition routed extraction
     - scaled by net size, 0.90 under 0.25 fF to 1.054 above 32 fF
     - sign-off's extraction over the flow's on the routed partition, by net size
   * - partition setup repair and leakage recovery
     - 25 ps
     - the 15 ps margin and 10 ps for the flow's gap to sign-off
   * - top input margin
     - 2 ps less minimum input delay at FF
     - the repair's 6.5 ps already covers sign-off's 5 ps; the flow reads inputs up to 3.2 ps above sign-off
   * - top hold trim of the inputs
     - a stage after the leakage recovery
     - whole delay cells of 13 to 40 ps at FF left seven groups 15.4 to 23.0 ps beyond the margin; the stage removes a
       cell or steps it down a size where every path through it keeps the 6.5 ps margin

The partition's density stays at 0.70. A density of 0.80 drew 0.1 mW less in each partition, but left the routed
partition at 64.8%, under the 65% that the outline was frozen for.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is counted as in section Floorplan, the placed standard cells and the macros over the core, with taps
and fill left out. Release 1.2's partition synthesizes to 2,736.7 um2 with every flop at its scan twin's size, and the
routed layout adds 7.6%, so the plan starts from 2,944.7 um2 of routed cells beside the eight macros' 2,247.2 um2. At
65% that asks for a core of about 7,988 um2. Such a core sits on the floor itself (64.97% with 2,944.7 um2), while
release 1.2's routed partition took 2,978 um2 (Windowren-HZF design review, C2).

A first routed partition was therefore laid out with its core sized from the synthesized cells at 66%, a core of
110.484 x 71.280 um (7,875 um2) in a die of 112.644 x 73.440 um. It routed with 3,035 um2 of cells, which is 67.1%.
The outline was frozen from that run:

    frozen core area = (3,035 + 2,247.2) / 0.66 = 8,003 um2

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - synthesized partition
     - 2,736.7 um2 with scan flops
     - release 1.2's partition
   * - routed cells, planned
     - 2,944.7 um2
     - 7.6% over synthesis, as in section Floorplan
   * - core at 65%
     - about 7,988 um2
     - (2,944.7 + 2,247.2) / 0.65
   * - first routed partition
     - core 110.484 x 71.280 um (7,875 um2), 3,035 um2 of routed cells (67.1%)
     - core from the synthesized cells at 66%
   * - frozen core
     - 111.456 x 71.820 um (8,004.8 um2), aspect 1.55
     - 8,003 um2 on the row grid (0.54 um for two rows) and the site grid (0.108 um)
   * - partition die
     - 113.616 x 73.980 um (8,405.3 um2)
     - 1.08 um edge margin; 16.5% less than release 1.2's 10,069 um2

The project's floorplan check holds the routed partition at 65% or more. It holds the placed layout at 61% or more,
which is the floor less the 305 um2 (3.8% of the core) that the clock trees and repairs added over the placed cells
in the layout of the frozen outline, rounded down.

Macro row
~~~~~~~~~

The eight register files stay in one row of four facing pairs with the released pin edges, so that each pair's pins
face its 8 um channel. The channel fences and the M5 track phase are also kept, with each macro's x at 0.216 um past
a multiple of 0.432 um. The pair step of 16.416 um gives a channel of 8.056 um, a pair is 24.776 um wide and the row
99.104 um. In the 111.456 um core the end macros' 1.0 um halos stay inside the core, and the three gaps between the
pairs share the rest:

    gap = (111.456 - 2 x 1.0 - 99.104) / 3 = 3.45 um

On the 0.432 um phase grid each gap is 3.304 um, and the end macros' halos end 0.296 um and 0.144 um inside the
core's west and east edges. The floorplan script finds the macros by query and derives their places from the core.
It fails when the row with its halos does not fit or a gap is less than two halos. The rows left on either side of
the macros are 18.36 um on the link side and 19.86 um on the spine side, with the row at y 19.44 um on the 2.16 um
grid.

The row's height in the core is the first congestion setting and the pairs' positions along the row the second.
Both were judged at the global route from the congestion map and the read paths (record "Compact floorplan").

.. list-table::
   :header-rows: 1

   * - Macro row
     - Gcells over capacity at the first global route
     - Read data into the region test, before the global-route repair
   * - at the core's middle, equal gaps
     - 7
     - -17.5 ps
   * - 2.16 um toward the spine
     - 582
     - -44.0 ps
   * - 2.16 um toward the link side
     - 436
     - -29.4 ps, and 65.1% routed, too near the floor
   * - at the middle, pairs 1 and 2 moved 1.296 um apart (gaps 2.008, 5.896 and 2.008 um)
     - 22
     - -43.8 ps

The row stays at the core's middle with equal gaps.

Pins
~~~~

Each level keeps its released pin sides, layers and order. The released pins are mapped onto the compact edges
(``flow/mapped_pins.tcl``). Each pin's place along its edge is mapped onto the new edge and then put on the layer's
tracks in the released order, at least two tracks apart and at least 1 um from the corners. M5 at 0.048 um pitch
serves the north and south edges, and M4 the west and east edges. In the partition every place scales by the ratio
of the edges' lengths, and no pin moves more than 0.42 um from its scaled place.

.. list-table::
   :header-rows: 1

   * - Edge of hzf_part_compact
     - Signal pins
     - Layer
     - Ports
     - Span along the edge
   * - north (spine)
     - 89
     - M5
     - request, verdict, configuration, status, scan, clock and reset
     - 1.02 to 79.98 um
   * - south (link)
     - 52
     - M5
     - link
     - 1.02 to 86.51 um

The top has 650 pins. The register slave and scan pins keep their released places in the 36 um at the west end of
the north edge. Each link's pins keep their share of their partition's column, with the NW and SW partitions at
x 14.256 um and the NE and SE ones at x 138.240 um, each 113.616 um wide. The west and east pins keep their released
distance from the die's middle, which is the spine. On the top no pin moved more than 0.288 um from its mapped place.

.. list-table::
   :header-rows: 1

   * - Edge of hzf_top_compact
     - Pins
     - Layer
     - Ports
   * - north
     - 291
     - M5
     - register slave and scan at the west end, links 0 and 1
   * - south
     - 104
     - M5
     - links 2 and 3
   * - west
     - 124
     - M4
     - core clock and reset, chunk_in
   * - east
     - 131
     - M4
     - route_out

Top outline
~~~~~~~~~~~

The top keeps the released strips, channel, spine, link bands and margins at their widths around the compact
partitions. It is 1.60:1, long from west to east, with two partitions north of the spine and two south of it, and the
north pair is mirrored about the x axis as released.

.. list-table::
   :header-rows: 1

   * - Band
     - Width (west to east)
     - Height (south to north)
   * - west strip
     - 12 um
     -
   * - partition columns
     - 2 x 113.616 um, at x 14.256 and 138.240 um
     -
   * - channel between columns
     - 10.368 um
     -
   * - east strip
     - 26 um
     -
   * - partitions
     -
     - 2 x 73.980 um, at y 6.48 and 94.46 um
   * - spine
     -
     - 14 um
   * - link port bands
     -
     - 2 x 4.32 um
   * - margin
     - 2.16 um
     - 2.16 um
   * - core
     - 275.292 um
     - 170.640 um
   * - die
     - 279.612 um
     - 174.960 um, 48,921 um2 (14% less than 56,888 um2)

The partitions stand on multiples of 0.432 um, so that their M5 pins stand on the top's tracks. The queue macros keep
the released top's phase on the M5 tracks, 0.324 um past a multiple of 0.432 um, at x 260.820 um and 8.272 um from
the core's east edge. At the phase that the narrower die gave (0.108 um past), the router left 1,109 markers between
the pin wires and the macros' M4 supply pins. The grade's placement regions of the top's own registers and its spare
regions move with the spine (7 um south) and with the east strip (21.4 um west).

Bumps and power grid
~~~~~~~~~~~~~~~~~~~~

The bump rule stays as released: as many 16 um pads as fit inside the die at 50 um pitch, centred on it. ::

   columns = floor((279.612 - 16) / 50) + 1 = 6
   rows    = floor((174.960 - 16) / 50) + 1 = 4

That gives 24 bumps, 12 on each rail, as on the released die. The die must stay at least 16 + 5 x 50 = 266 um wide
and 16 + 3 x 50 = 166 um tall to hold them. The bump script fails when the die holds fewer bumps than the plan of
6 x 4.

Each bump carries the released current, while the current per unit area rises by 16.3% (56,888 / 48,921). In the
partition the logic bands lose about 23% of their area beside a macro row that does not shrink, so their current
density rises by about 30%. It rises more in shift, where the macros are held off and the bands draw the whole
current (Windowren-HZF design review, C1).

The grid is sized by calculation. The top's drop is set by the M9 and M8 straps between a bump and the partitions
under it. The bump pitch, each bump's current and the straps' length between bumps stay as released, so the released
M8 and M9 straps (1.5 um at 5.0 um pitch) and M7 straps (0.544 um at 5.4 um) keep the top's drop near its released
figures. The partition's drop is set by its M5 straps (0.12 um at 1.62 um) and M6 straps (0.288 um at 4.32 um)
between the top's M7 vias, whose pitch does not change, so it scales with the bands' current density.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Release 1.2, worst rail at 1.25 x peak
     - Expected
     - Share
   * - hzf_part_compact
     - func
     - 0.305%
     - 0.305% x 1.30, about 0.40%
     - 0.6%
   * - hzf_part_compact
     - shift
     - 0.116%
     - 0.116% x 1.30, about 0.15%
     - 0.6%
   * - hzf_top_compact
     - func
     - 1.07%
     - near 1.07%
     - 2.4%
   * - hzf_top_compact
     - shift
     - 0.46%
     - near 0.46%
     - 2.4%

The released strap widths and pitches therefore hold at both levels. Narrower straps would give back tracks, which
the compact bands need less than they need the margin. The project's IR script at 1.25 times peak in both modes and
sign-off's IR at the workload give the measured figures.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Aim
     - Limit
     - Checked by
   * - setup at func SS, both levels and flat across the hierarchy
     - at least +15 ps
     - sign-off and the project's flat timing
   * - hold in every mode and corner, both levels and flat across the hierarchy
     - at least +5 ps
     - sign-off and the project's flat timing
   * - input hold beyond the 5 ps margin, each input group at its binding mode and corner
     - at most 15 ps
     - sign-off
   * - flow against sign-off on the top's 20 worst setup endpoints at func SS
     - within 10 ps
     - project setup correlation check
   * - static IR at 1.25 x peak, func and shift
     - 0.6% (partition), 2.4% (top)
     - project IR script
   * - power at the workload
     - at most release 1.2's 171.8 mW
     - sign-off
   * - stagger of the shift edges at SS and FF
     - at least 1.0 ns
     - project stagger check
   * - scan chains, 8 in each partition and 6 at the top
     - within 10% at each level
     - project scan check
   * - SLVT cells
     - at most 35%
     - project script
   * - latency, input register to output register, queue empty
     - at most 11 core cycles
     - bench workload run
   * - chunk rate, update rate
     - 100%
     - bench workload run

The latency is expected to stay at 9 cycles, because the spine's broadcast and gather only get shorter.

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's equivalence and RTL checks compare each level's netlist with its own sources, the partition's with
``rtl/`` and the top's with release 2.2's status sources. The mutants and coverage checks run at both levels. The top's
ports must equal release 2.2's, which sign-off's frozen check shows with only the ports kept, against release 2.2's
routed top. Pin positions, outline and placement differ by design. ``make signoff`` builds and signs off all seven
levels: hzf_part, hzf_top_eco, hzf_part_1250, hzf_top_1250, hzf_top_1250_eco, hzf_part_compact and hzf_top_compact.
The tests and faults are listed in the verification plan (Windowren-HZF verification plan, Compact derivative
(release 3.0)).

RTL freeze
----------

The RTL was first frozen at commit 2c90313 (the scan enable of each stagger group gated with test_mode). From then on an
RTL change needs a reason from a report, a review or a failing test, and is recorded with it. Four changes followed,
each with its reason in the design review table: the clear numbers (R12), group B's scan-enable register (R13), the
unknown ownership after an AXI reset (R14), and the link port registers with the look-ahead ready and the link side's
reset register (R15 and R16). The RTL is frozen again at commit 2d6e475, which brought them.
Coverage is judged in CI from the first freeze on.

The released sources in ``rtl/`` stay as frozen. Release 1.2's die bypass is a patch on copies of them, and release
2.1 changes the grade's top alone, through one further patch (``eco/grade_1250.patch``) on release 1.2's patched
sources, which the grade's build applies to copies. Each change has its reason from a report.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - credit_held registered, and the credit count, the queue count and both pointers formed ahead
     - Sign-off setup at func SS of +9.7 ps on u_output.credit[6] into u_output.write_pointer[6], against the aim of
       15 ps (run "Release 2.0 sign-off").
   * - the intake's occupancy count formed ahead for each release count and chosen by accept
     - chunk_in_valid reached the count through 325 ps of adders behind a 356 ps budget, which release 2.0 closed
       with a late clock (run "Layout of the 1.25 GHz grade").
   * - the counters' registered low-half flags
     - With the output and the intake restructured and the late clocks taken back, the flow read the counters at
       +10.9 ps at the finish stage (kept_count[127]).
   * - queue_nonempty registered
     - Sign-off read u_output.queue_count[1] into the occupancy count at -36.1 ps and into the event flags at
       +14.2 ps.

The grade's proofs show that each change keeps every output of the top in every cycle (section Registers of release
2.1). The patch last changed at commit 4c23f27, from which the grade's RTL is frozen for release 2.1.

Release 2.2 adds a third patch, ``eco/status_idle.patch``, on the grade's patched sources, which ``make
status-sources`` applies to copies. It adds STATUS idle and idle_present with the four registers behind idle, and brings
the intake's pipeline_busy and the output's queue_empty out of their blocks. The reason is that release 2.1's STATUS
can't show whether a chunk is still inside, so software can't know that the filter has drained before it stops the
front end's clocks or powers links down, nor tell a filter stalled on credits from one with no work. The two stages on
each term and bit 11 answer the design review (Windowren-HZF design review, E2 and E5), and the patch's proofs are
those of section Release 2.2: STATUS idle.
