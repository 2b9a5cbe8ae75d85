.. ===========================================================================
.. design_review.rst : faults found in the plan, and their cover
.. ===========================================================================

===========================
Dingle-TPS Design Review
===========================

1 Faults in the plan
====================

The plan was reviewed against the hand-off sheet before design work. Each
fault below is named by the case that shows it. The table gives its severity,
the fix taken into the specification and the test or run that covers it.
Bench runs are named by their plusarg (test=NAME).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The lane table counted one read and one write port on the 2-port
       macros, found no room for the barrier delay at 8 lanes and chose 4
       lanes.
     - high
     - 8 lanes. Ports are counted as two read-write ports per 2-port macro.
       The line buffer uses 9 of its 12 accesses and half its words, which
       leaves the barrier ring its room.
     - Line-buffer and band port schedules in the specification. Band
       assertion that no macro sees two accesses in one cycle, in every run.
   * - A pixel of the lower parcel above its core, next to a six-row neck,
       goes to the upper core, because row y + 3's cores are known only when
       row y + 12 arrives.
     - high
     - No fix in the base memory set. The splitter sees cores at and above a
       pixel's row only, and the limit is stated with its measured share.
     - test=review (neck case). Model figure assignment_share_pct on the
       workload. Listed as open in signoff/pending.
   * - A core that ends at row 296 frees its label at row 297 while its split
       region goes on to row 300, and a new core takes the label.
     - high
     - A label is released only when no pixel of the row carries it, the
       assigned non-core pixels included.
     - test=review (recycle case).
   * - After row 767 the last ten rows wait for the next frame, or take its
       rows as theirs.
     - high
     - The block flushes each frame with ten background rows of its own.
       The next frame is held off until the flush is done (section 2 below).
     - test=single, test=b2b, test=workload (frame_cycles and the 1.5 ms
       latency check).
   * - An AHB write in the first cycle after HRESETn rises is lost behind a
       release synchroniser while the master sees OKAY.
     - high
     - fab_rst_n is used directly, released in step with fab_clk, with
       recovery and removal timed against its input delay.
     - test=reset_fab and test=reset_both (access in the first cycle).
       Recovery and removal slack in sign-off.
   * - A fabric reset of L cycles during a stream of frame-buffer writes
       drops L + 4 beats.
     - high
     - The pass-through stages have no reset.
     - test=reset_fab (every pass-through beat compared).
   * - A fabric reset just before the pixel side captures the register copy
       tears a threshold of 0x3A0 into 0x300.
     - medium
     - Handshake data registers have no reset. Only request and acknowledge
       flops are reset, and each side waits for the other's flag to fall.
     - test=reset_pix, test=reset_fab, test=reset_both (reset in each cycle
       of a copy).
   * - scan_en held by case analysis in both modes leaves the scan-enable and
       reset trees untimed.
     - medium
     - In shift only test_mode is held. scan_en and both resets are timed
       with the scan ports' 8 ns budget.
     - Shift-mode SDC under sign-off's sdc and constrained checks.
   * - An outline sized at 57% before scan, trees and hold repair lands at
       64% routed, and the final revision at 67%.
     - high
     - The 57% is measured on the routed base layout.
     - Utilisation figure of the project's floorplan check on the routed
       base.
   * - Macro channels of 40 um failed global route with ten SRAMs on this
       kit, and this block has fifteen.
     - medium
     - Halo of at least 40 um, so 80 um between macros.
     - Global-route overflow in the run records. Floorplan check on halos.
   * - Area, box and parent need 66 bits in a 64-bit word, and 32 one-pixel
       regions in a row need 64 accesses in 16 cycles.
     - medium
     - The table holds area and box (60 bits). Parent and the row's partial
       sums are flip-flops, merged into the table during the next row.
     - test=regions.
   * - Separate 32-cycle row-end windows for both labelers make a row 192
       cycles and the frame 147,456.
     - medium
     - One shared row-end window, and a fixed row gap of a few cycles.
     - test=rowend. test=workload frame_cycles.

2 Changes after the review
==========================

Two decisions of the specification differ from the plan and had the same
review.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Frames that share the band in the same row times need two sets of
       registers and per-row frame tags in every unit. A pause of the input
       after two rows of the next frame then either blocks the last rows of
       the previous frame or puts background rows between rows of the next.
     - medium
     - The next frame's first beat waits until the previous frame has been
       flushed. With a row gap of g cycles, a 1,024 x 768 frame takes
       778 x (128 + g) cycles, which meets 122,880 for g up to 29.
     - test=workload (frame_cycles against the locked goal). test=single.
   * - Labels that merge after they were sent leave no trace at the ports,
       and the retired label is then reused for another parcel.
     - high
     - Every merge in either labeler gives a merge record before the retired
       label can be reused. Every split label gives its own descriptor when
       it is released.
     - test=review (dented case), test=rowend.

3 Second review
===============

A second reading of the plan found the cases below. Each is entered with its
outcome on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Outcome
     - Covered by
   * - A dented top gives core runs 1 and 2 that join at row 120 after rows
       100 to 119 have left with both labels. Label 2 is recycled with no
       record of the merge, and the parent field has the same fault.
     - high
     - Fixed. Merge records of both labelers (types 3 and 4) and a
       descriptor per split label.
     - test=review (dented case).
   * - Rows 200 to 204 of a lower parcel whose core starts at row 205 are
       taken by the parcel above through the left-neighbour chain.
     - high
     - Open. The look-down needs memory that the macro set does not have.
       The share is measured and listed.
     - test=review (neck case). signoff/pending.
   * - A pause of the input after two rows of the next frame blocks the
       previous frame or corrupts the next.
     - high
     - Fixed. Frames do not share the band (section 2).
     - test=stalls (input paused after two rows of the next frame), test=single.
   * - In the final revision, cores merge through barrier pixels of the row
       above, because the labeler cannot tell that those pixels were
       removed from the core mask.
     - medium
     - Not built yet. The final revision must read the barrier bits of rows
       y and y - 1, with ring rows 2k and 2k + 1 in macro k mod 3.
     - Test plan of the final revision.
   * - A frame starts between the writes of PLANE_A and PLANE_C, and runs
       with a plane that was never programmed.
     - high
     - Fixed. A write to COMMIT copies the working registers into the
       committed set, and a frame copies only the committed set.
     - test=registers, test=b2b.

4 Review of the split rule
==========================

The provisional labels of the specification (sections 2.3, 2.4 and 2.7) and
its spare-capacity count (section 5) were reviewed before their RTL by a
reviewer with no part in them, from the hand-off sheet and the
specification. The rule under review first joined a provisional root to
every core run of a word and let the left neighbour win between provisional
labels. Each fault below was worked through the reference model, and the
rule was changed where a fix is given.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Two cores whose first core rows fall in one word under one
       provisional roof join into one label (a two-row roof over two legs
       six pixels wide with a one-column gap, DEPTH 6).
     - high
     - Fixed. A provisional root counts for the first core run of a word
       only. A sweep of 1,280 roof shapes and offsets gives no join.
     - Model test test_provisional_roof_keeps_cores_apart (512 shapes and
       offsets).
   * - A stepped top-left corner starts a second provisional label, which
       takes the whole row through the left neighbour and cuts off the
       first, which then closes with no core. On the workload this held
       6,975 of 8,790 differing pixels.
     - high
     - Fixed. A provisional winner gives way to the first provisional
       candidate in the order above, above left, above right, left. A
       provisional pixel counts only where no other label stands on its
       right and only in lanes 1 to 6, so stretches keep one root. The
       workload figure fell to 0.432%.
     - split_rule record. test=workload, test=review.
   * - 51 strips without a core hold labels 13 to 63, and the 13th new core
       then overflows, where the base rule has room.
     - medium
     - Stated in section 2.4. No change to the rule.
     - Model test test_provisional_pool_overflow.
   * - The Interface document still said that a non-core pixel carries a
       core's label or 0, and a region without a core cannot be told from
       a parcel by its descriptor.
     - medium
     - Section 3 of the Interface document updated. A descriptor flag for a
       region without a core is not added and is listed as open.
     - None.
   * - Only one set of line-buffer macros has a free port in each row slot,
       so the barrier ring's two reads cannot use the free accesses of
       section 4.1.
     - medium
     - Taken into the final revision's memory schedule (section 9), which
       gives the ring its own port.
     - Final revision's ring assertions.
   * - Section 2.7 quoted the figure of an earlier rule.
     - medium
     - Fixed with the figure of the built rule.
     - split_rule record.
   * - Sections 2.3 and 2.4 disagreed on which pixels take the spare label.
     - low
     - Fixed. Only the first pixel of a word without a candidate takes it.
     - Model test test_provisional_spare_becomes_core.
   * - The region table has 64 spare bits, not 0.
     - low
     - Fixed. 36,928 spare bits in all. The look-down still does not fit.
     - Section 5.
   * - A pipeline that picks a word's spare before the previous word is
       assigned can give two regions one label.
     - low
     - No fault in the rule. Section 2.4 states that the take decision
       depends only on which neighbours hold a label, and the RTL makes it
       in the merge stage.
     - All bench runs against the model.

5 Repairs after release 1.1
===========================

The faults below were shown on legal input at the ports after release 1.1.
The repair of the third changes the region table's schedule, an
architectural decision, so the hazards of the new schedule were worked
through as cases in the same way (the fourth and fifth rows). The last row
was shown later, on the final revision alone.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With ds_tready held low, the next frame drains through the input
       unit before the splitter loads a frame-end record, and the record
       and STATUS take the next frame's framing flag.
     - high
     - The input unit queues the flags of up to four finished frames, and
       each frame-end record takes the oldest.
     - test=stalls (framing_held, framing_next and framing_queue cases).
   * - Final revision: barrier pixels hold a provisional label right of a
       core pixel of another root, and the merge, which looks a stretch up
       through its first pixel, misses the provisional root or joins two
       cores.
     - high
     - Such a pixel starts a stretch of its own. Provisional pixels set
       aside from a slot count for the word's first run through a sixth
       source (Dingle-TPS Specification, section 2.4).
     - Final test=review (barrier_held and barrier_random cases). The spill
       slot is reached by no bench case and is listed as open.
   * - A frame of small regions that merge in every row takes 132,319
       cycles, because the region table alternates strictly between a
       row's merge and its records.
     - high
     - The summary goes back to the labelers after the merge and end
       records, and the descriptors overlap the next row (section 4.2).
     - test=worst (frame_cycles_worst against the locked goal).
   * - A label released at the end of row y and taken again in row y + 1
       is written by the merge of row y + 1 before its descriptor of row y
       reads the table.
     - high
     - Such a label stays out of the merge until its old descriptor has
       been read.
     - Splitter assertion that no descriptor read meets a merge of its
       label, in every run. test=worst, where every released tooth label
       is taken again at once.
   * - With descriptors running on after the summary is handed back, the
       frame-end record could leave before the last row's descriptors, and
       ds_tlast would no longer end the frame.
     - medium
     - The summary of row H is handed back only after its descriptors, in
       the cycle that loads the frame-end record.
     - Every run compares each descriptor beat and ds_tlast with the model
       in order. test=b2b and test=workload (frames back to back).
   * - Final revision: the merge of a frame's last row reads each label's
       parent, extent and barrier count from flip-flops that the next
       frame's first row may already have loaded for a new region of the
       same label.
     - high
     - A word of a frame's first row waits until the merge bank is empty
       (Dingle-TPS Specification, section 9.6).
     - test=rowend (turnover case) in both revisions, final test=review
       (barrier_turnover case), and the final splitter's assertion that no
       label starts a new region before its merge has read it, in every
       run.
