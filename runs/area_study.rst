Area study: the head jump in the outline fixed at RTL freeze
============================================================

Route-17 repaired the bank pair's head so that it passes every cleared slot
ahead of the oldest live op in one cycle. That needs the checkpoint of every
buffer slot in flops and a search for the first live slot, and it raised the
starting utilization in the outline fixed at RTL freeze from 62.3% to 70.2%,
against the 62% within 2 points that ``make check-floorplan`` holds. This study
asks whether any form of the jump fits under 64%.

``make area-study`` synthesizes each variant as the flow does and reads its
starting utilization with the floorplan check in route-17's layout. It also
synthesizes the checkpoint bits of one bank pair alone
(``runs/area_study/checkpoint_store.sv``), with their write at the tail and the
two rows of 16 that a search must read. The figures below are from a run of
that target with the study's files as committed, on route-17's build.

Results
-------

==========================  ========  =======  ===========  ===========  ===============
Variant                     RTL       Cells    Area, um²    Starting     Synthesis
                                                            utilization  estimate
==========================  ========  =======  ===========  ===========  ===============
before the jump             e8a016b   81,181   20,307.2     62.3%        met, 0 ps
group flags (patch)         route-17  97,297   22,229.5     68.0%        missed by 90 ps
                            + patch
route-17                    4f994a2   104,754  22,951.3     70.2%        met, 0 ps
checkpoint bits, one pair   study     1,163    170.9        \-           met
==========================  ========  =======  ===========  ===========  ===============

Area is the synthesized cell area with the macros (Liberty areas). Starting
utilization is the check's own figure, from the cells' outlines in route-17's
core. One point of it is about 326 um² of synthesized area here, so 64% is
about 20,860 um², and the jump has about 550 um² of room above the RTL before it.

The checkpoint bits of the four bank pairs alone take 683.6 um² (4 x 170.9):
256 flops a pair (74.7 um²), the selection of the written slot (mostly AO332
cells, 40.6 um²), the two row reads and the inverters behind the flops'
inverted outputs. That is more than the room before any search logic is added,
about 64.4%.

The group-flag variant keeps those bits and replaces route-17's per-slot
comparisons with the head, the tail and the two clear marks by a flag for each
group of 16 slots and each checkpoint. The flags are exact for every group but
the head's, since a group's slots enter the window only by writes and leave it
only while the head is in the group. Only the head's group and the picked group
are then checked slot by slot. It saves 721.8 um² (2.2 points) against
route-17, but it still starts at 68.0%, and synthesis misses the clock by 90 ps
on the new path from the head through the picked group back to the head. It was
synthesized only: it was neither simulated nor laid out.

Conclusion
----------

In this outline the fix of the head's jump and the starting utilization of
62% within 2 points cannot both hold. The storage that the jump needs already
ends above 64%, and every complete search tried ends at 68% or more. The item
stays open in ``signoff/pending``. Closing it needs a decision outside the
block: accept route-17's fuller outline, which routed at 78.1% with 0 router
violations and passed sign-off, or a larger outline.

Not tried: latch storage, which the cell lists of synthesis and layout bar,
and rows of 16 flops behind a clock gate each. By the store's cell
list the gated rows could save at most the write selection, 40.6 um² a pair,
which leaves the bits at about 520 um² before the gates and the search.

What followed
-------------

The starting utilization was then met by the sizing parameter instead: at 16
entries a sub-queue the same RTL starts at 62.5% (run record Sub-queues at 16
entries). ``make area-study``, its scripts and the variant sources above left
the tree with that change. They stand at commit 69ffcbc.
