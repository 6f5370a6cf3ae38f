Kimberlite-PME design review
============================

The plan was reviewed before design work by reviewers who had no part in it and who had only the statement of work and the plan. Each row below is a fault that they showed with a worked case. The fix is in Kimberlite-PME specification, and the last column names the testbench run (by its plusargs) or the layout stage that covers it. A second review of the revised plan found the cases S1 to S5.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``adv`` low the class SRAM still read the next address, so beat B was lost and beat C was matched twice. The table SRAMs and the event buffer's read side failed the same way.
     - serious
     - ``ce_in`` of each class and table SRAM follows ``adv``, the wrappers hold ``rd_out`` while ``ce_in`` is low, and the event buffer is read only when the output advances.
     - ``+test=stalls``
   * - R2
     - Bank b took only tile b's literals, one write a cycle, and a beat held ``adv`` low until its hits were written. Records of 16 beats with two tile 0 hits in one beat took 17 cycles (8.36 GB/s) while sending only 0.375 words a beat.
     - serious
     - Only beats with a hit or ``tlast`` enter a hit queue, and formation writes four events a cycle into the banks by event number mod 4.
     - ``+test=workload`` (``bench_text_gbps``), ``+test=burst``
   * - R3
     - A single 256-bit hit-vector register served records whose events were still queued. A one-beat record with 256 hits followed by one-beat records either merged vectors or needed up to 192 registers, and ``adv`` ignored the four words a record adds.
     - serious
     - The four hit-vector words go into the event buffer behind the record's events, with a flag bit for each entry.
     - ``+test=long`` (256-hit beat, sink stalled 300 cycles, then one-beat records)
   * - R4
     - A null lane forced its table bits to zero and cleared all flags. "ERR" in lanes 4 and 5 of a beat with ``tkeep`` 0x3F followed by "OR" missed "ERROR", and later offsets counted the null bytes.
     - serious
     - Null lanes pass the state through, a cycle without a beat holds it, hits count only on valid lanes and offsets count valid bytes. A ``tlast`` beat with ``tkeep`` 0 ends its record.
     - ``+test=nulls``
   * - R5
     - A ``rst_n`` pulse of 5 core cycles, shorter than a ring period, cleared the read pointer while the write pointer stayed at 3, and three old writes were replayed. A long reset let a Gray pointer jump several bits, and frames taken before the station saw the reset were lost.
     - serious
     - A reset handshake clears the queue only while both sides hold it in reset. The station sees a core reset from its first edge through an asynchronously reset first stage and refuses frames. Each reset pin has a minimum width.
     - ``+test=core_reset`` (pulses of 1, 5 and 20 cycles), ``+test=ring_reset``
   * - R6
     - With only valid and data on the ring, a frame for another engine that reached a station in ring reset was neither passed on nor refused.
     - serious
     - The ring reset is common to the whole chain as a rule of the system, and ``ring_out_valid`` is low during it.
     - ``+test=ring_reset``
   * - R7
     - A stop and a table write in the next ring frame reached the core about six cycles apart, while draining took at least nine, and the write was dropped.
     - serious
     - A table write waits at the head of the queue while the engine drains. Only a write that arrives with ``run`` set is dropped, and ``STATUS.stopped`` reports the stop.
     - ``+test=control``
   * - R8
     - Text "012345678" without ``tlast``, a stop, a reload of the same segments with "ABCDEFGHI9" and a resume with "9" hit a literal that never occurred.
     - serious
     - Each ``CLASS``, ``TABLE`` or ``SEGMENT`` write and the clear also clear the state vector and the hit-lane registers.
     - ``+test=control``
   * - R9
     - A 20-byte literal takes three segments, and 25 of them (500 bytes) do not fit in a tile.
     - minor
     - No change. Chained segments are the method of the statement of work and of the string search processor LSI paper, and a tile holds 512 bytes when lengths are multiples of eight. The specification states the packing rule.
     - ``+test=long`` (64 eight-byte literals, one of 512 bytes, one of 20 bytes)
   * - R10
     - Eight table macros in a 300 um row left 8.5 um channels, where 512 read outputs had to turn within 12.3 um of one corner.
     - serious
     - Pin channels of at least 12 um with each pair placed R180 west of R0, so the read windows lie at opposite ends, and a tile about 330 um wide.
     - tile floorplan and global route, with the congestion map
   * - R11
     - With the trunk entering at the west edge, the collector's registers were about 200 ps later than tile 0's, and ``adv`` had to reach about 720 clock gates up to 650 um away in one cycle (0 to -135 ps of slack).
     - serious
     - A trunk that branches at mid-die gives all partition clock pins one latency, and ``adv`` is registered at mid-spine and again beside each partition, using the second cycle of look-ahead.
     - top placement on the partitions' views, flat timing after routing
   * - R12
     - About 1,100 spine wires on M2, M4 and M6 needed at least 34 um, which made the die 2.1 to 2.3:1 with 300 x 135 um tiles.
     - serious
     - A spine of at least 40 um and tiles of about 330 x 125 um, derived in the specification.
     - floorplan, and the floorplan rules check (aspect ratio, channels)
   * - R13
     - The SRAM inputs need 50 ps of hold at every corner, 3 to 5 buffers an input, or up to about 21,000 a tile if repaired pin by pin.
     - minor
     - The staging register is never loaded at a table write, which an RTL assertion holds, and its hold check to ``wd_in`` moves by one cycle. The remaining repair sits on the address and enable trunks, about 500 buffers a tile.
     - the assertion in all testbench runs, and the hold buffer count after clock tree synthesis
   * - R14
     - The 32-bit record number and the 24-bit end offset had no stated behaviour at their limits.
     - minor
     - The record number starts from a value loaded over the ring and wraps, and the end offset saturates at 2^24-1.
     - ``+test=counters`` (wrap); the collector's unit bench from a byte count just below the limit (saturation)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A ``STAGE`` write refused because the queue was full was followed by a ``TABLE`` write that found room. The table row took the old staging word, and the resent ``STAGE`` write landed after it.
     - serious
     - After a refusal the station refuses all requests for this engine until one arrives with ``restart``. The ring master resends from the first refused frame with ``restart`` set, and posted writes take effect in the order sent.
     - ``+test=control``
   * - S2
     - With the ``clk`` pin at the west edge, about 310 ps of trunk to the collector and 100 ps of its tree used up the 423 ps event output budget (900 - 450 - 27) before the register's clock to output.
     - serious
     - ``clk`` enters at mid-die on the north edge between the north tiles. The port budgets count from the balanced clock arrival at the port registers, which is the reference of the specification's limits and the one the sign-off timing uses. The chip's clock tree takes the engine's ``clk`` pin as a sink with the engine's insertion delay, which Kimberlite-PME integration notes give at each corner, so the budget is met at the chip and the early-tap port registers are not built. The figures counted from the pin stay in the integration notes for a chip that does not balance the engine.
     - top floorplan (pin sides in the floorplan rules check), clock tree synthesis, sign-off ``slack`` and port budgets, flat timing of ``m_axis_`` from the ``clk`` pin (information)
   * - S3
     - With a hit queue of four entries, eight adjacent beats of 16 hits followed by 152 quiet beats stalled the text, which fell to 8.42 GB/s.
     - serious
     - The hit queue holds 12 entries.
     - ``+test=burst``
   * - S4
     - A read taken by the station just before a core reset was lost with the queue and never answered, and the station then refused all later reads.
     - serious
     - Each taken read gets exactly one response. A read lost to a core reset is answered with a response that has ``refused`` set and data 0.
     - ``+test=core_reset``
   * - S5
     - After a stop mid-record and a reload, the record's hit vector still held bits of literals that hit under the old tables.
     - serious
     - Each ``CLASS``, ``TABLE`` or ``SEGMENT`` write and the clear also clear the collector's hit vector of the current record. The record number and byte count are kept.
     - ``+test=control``

Mutants that survive the benches
--------------------------------

Sign-off's mutant check leaves three mutants alive in the frozen design, and two in the ECO tile. Each is proved to change no output at its level's ports, by a miter of the original and the mutated RTL that ``make check-mutant-proofs`` builds from the patches in ``tests/cases/`` and decides by induction; the same proof finds the difference in a mutant that the benches catch (tile 0 and 13, collector 17), which shows that it can fail. No bench can catch an equivalent mutant, so none was written, and the design is unchanged. A release run counts the engine's bench alone and leaves three more, the rows marked release. Each of them changes its partition's pins but no port of the engine, so the engine's bench cannot catch it, and the partition's own bench, which a release leaves out, catches it at the partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 8 42 30 20

   * - mutant
     - change
     - why no output moves
     - covered by
   * - tile 12
     - After byte lane 6 is counted, bit 2 of slot 4's lane is held at 1.
     - The lane of a slot is read only with its valid bit, and slot 4 carries no hit when lane 6 has just been counted.
     - ``make check-mutant-proofs``: equivalent
   * - tile 93
     - The reset no longer clears the registered flush request.
     - The flush acts on stages that the reset has just cleared, so it clears nothing that holds a value.
     - ``make check-mutant-proofs``: equivalent
   * - collector 90
     - Bank 3 is written in every write cycle, whether its slot is valid or not.
     - An invalid slot writes at the bank's write pointer, ahead of any entry that can be read, and the next valid write overwrites it.
     - ``make check-mutant-proofs``: equivalent (with the buffer lemma)
   * - ECO tile 13
     - Tile 12's change, drawn again on the anchored-literal ECO's patched copy.
     - As for tile 12; the ECO reads no slot's lane.
     - ``make check-mutant-proofs`` (``mutant_tile_eco_13``, on the patched copy): equivalent
   * - ECO tile 97
     - Tile 93's change, drawn again on the patched copy.
     - As for tile 93; the ECO's flags and record start take no part of the flush request.
     - ``make check-mutant-proofs`` (``mutant_tile_eco_97``, on the patched copy): equivalent
   * - tile 8 (release)
     - When literal 34 first hits on a beat's first valid byte and that byte is in lane 4 to 7, bit 2 of its reported lane is held at 0.
     - The collector reads a lane only as the number of valid lanes below it, which is 0 for a beat's first valid byte whichever lane is reported, so the end offset is the same.
     - ``pme_tile_unit_tb`` (every segment hit on a beat's first valid byte in every lane)
   * - collector 21 (release)
     - ``idle`` no longer waits for the input register and the hit queue.
     - ``idle`` is then wrong only in the two cycles after a beat enters the collector, and the top still counts that beat as busy then, because it holds the pipeline busy for four cycles after a beat leaves stage 8. ``STATUS.stopped`` is therefore the same in every cycle.
     - ``pme_collector_idle_tb`` (``idle`` in every cycle)
   * - collector 104 (release)
     - The event buffer's ``empty`` no longer waits for the word in the SRAM read stage.
     - ``empty`` is then wrong only in the cycle in which the last word moves to an empty output register, between two cycles in which the buffer shows a word. The top sets ``stopped`` only after three idle cycles in a row, so it is the same in every cycle.
     - ``pme_collector_idle_tb`` (``idle`` in every cycle)

The ECO tile's draw (sign-off of the ECO tile, record pme_tile_eco-02) caught 29 of 30 mutants; its two survivors are the frozen tile's 12 and 93 again, and each proof ran on the patched copy, not on the frozen RTL.

Review of the anchored-literal ECO
----------------------------------

The plan of the anchored-literal ECO was reviewed in the same way, by a reviewer who had only the statement of work and the plan. The runs named below are those of the patched copy (Kimberlite-PME specification, section Anchored literals).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Literal 3 ("GET") ends in segment 3 and literal 4 ("GET /index.html") continues it in segment 4. Flagging literal 4 alone also anchors literal 3, whose flag reads 0.
     - serious
     - Anchoring belongs to the start segment. Every literal that runs from an anchored start segment is anchored, and software that wants the short literal unanchored places it in its own segments. The specification states the rule.
     - ``+test=nulls`` (two literals sharing a start segment), tile bench
   * - E2
     - A clear in mid-record restarts the record for anchoring in the tiles, while the collector keeps the record's byte count, so an anchored hit after the clear carries an offset that counts the bytes before it.
     - minor
     - The clear restarts the record, as the function asks. The specification states the offset that results and that the clear is meant for record boundaries.
     - ``+test=nulls`` (the clear in mid-record)
   * - E3
     - A record's first beat held with ``adv`` low would clear ``record_open`` before the beat is taken, and the anchored literal at its start would be missed.
     - serious
     - ``record_open`` moves only on a beat that the pipeline accepts (``adv``). It is clocked by the free clock so that the clear reaches it with ``adv`` low.
     - tile bench (first and last beats held while ``adv`` is low)
   * - E4
     - The 69 new flip-flops are not on the scan chains, so the flags and the logic behind them cannot be set or observed in test.
     - minor
     - Not fixed. The routed tile's chains stay as they are, and the new flip-flops are listed as unscanned.
     - open
   * - E5
     - The path from the flags and chain bits to the mask registers is long and static, and is neither met in one cycle nor excepted with a reason.
     - serious
     - A three-cycle exception from the flags and chain bits to the 512 mask registers, with an assertion in the patched tile that no beat is in or entering stages 3 and 4 when they are written.
     - the assertion in every run of the patched copy, the ECO tile's sign-off timing
   * - E6
     - The drop and error rule and the flush for flag writes come from the top's control, which the frozen top does not apply to offsets 0x80 to 0xBF.
     - serious
     - The top is rebuilt from the patched RTL in its own configuration with the ECO tile.
     - ``+test=control`` (a flag write with ``run`` set)
   * - E7
     - The new registers need clocks on a routed tree, and the short paths from ``first3`` need hold repair.
     - minor
     - The ECO stage finds each new register's leaf from its nearest register of the same clock branch. Where a leaf would take more than two, they hang on buffers of their own on it (at most 12 each), so that the frozen leaf keeps its load; the read-back and clear registers, which take the ``rst`` pin, hang on the leaf itself. It repairs hold on the new paths (record pme_tile_eco-02: 30 flags on one leaf delayed the frozen request registers by 28 ps, and delay buffers in front of the flags broke the port skew limit).
     - the ECO tile's sign-off ``clocks`` and hold
   * - E8
     - The plan did not say how the changed instances are listed or how the pins and outline are shown unchanged.
     - minor
     - The ECO stage writes every added, removed and reconnected instance, and sign-off's ``frozen`` check compares pins, pin order, outline and the placement of frozen cells with the frozen tile.
     - ECO tile sign-off ``frozen``
   * - A1
     - Which reset clears the flags decides whether a core reset alone turns anchored literals into unanchored ones.
     - minor
     - The core reset clears the flags, like the segment registers, and the ring reset does not touch them.
     - ``+test=nulls`` (a core reset that zeroes the flags)
   * - A2
     - A reload that reuses a segment for another literal keeps the old flag unless software writes it.
     - minor
     - A ``SEGMENT`` write keeps the flags. Software writes ``ANCHOR`` for each literal that it loads, as the interface states.
     - no run checks a segment rewrite under a set flag
   * - A4
     - A read of a flag that follows a waiting flag write could return the old or the new value.
     - minor
     - Requests leave the queue in order, so the read waits behind the write and returns the new value.
     - no run reads a flag behind a waiting write

