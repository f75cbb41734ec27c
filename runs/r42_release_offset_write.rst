..  ---------------------------------------------------------------------------
..  r42_release_offset_write.rst  Buffer errors after a locked release offset write
..  ---------------------------------------------------------------------------

=======================================
R42 Release Offset Written While Locked
=======================================

The Interface said in section 3.3 that no BUFFER_ERROR occurs while every
marker lies in the window and the pins keep their timing. A chip-level
simulation of the four-engine part showed otherwise: with lane delays of 24.4
to 25.3 core cycles and the link locked at R = 81 (d = 40 or 41), a write of
R = 79 set BUFFER_ERROR = 0xF and LOSS_OF_LOCK, and the link locked again at
R = 79. That chip-level case was not run again for this record. R42 is a sweep
of the same writes at the link's own level.

The sweep used a variant of the link unit bench (``tests/unit/link``) with one
more scenario, which is not committed. The lane delays were 24.4, 24.7, 25.0
and 25.3 core cycles, so the markers were seen at F = 40, 40, 41 and 41. The
link locked at an old R with the latest marker at d = 3 to 41, and R was then
written, while locked, to every value up to 7 away whose markers stayed in
the window, at 52 phases of the multiframe (F = 0, 5, ..., 255). That made
25,480 writes of four lanes each. The link was built as for the four-engine
part and again with ``COCOON_LOW_POWER`` as for the five-engine parts, and
both builds gave the same counts.

The table gives, for each d of a lane under the old R, how many lane changes
were run and how many of them set that lane's BUFFER_ERROR.

=========  ============  ============
Old d      Lane changes  BUFFER_ERROR
=========  ============  ============
3          728           194
4          1,560         262
5          1,768         158
6          1,976         80
7          2,184         28
8 to 37    85,488        0
38         2,184         6
39         1,976         39
40         1,768         102
41         1,560         186
42         728           130
=========  ============  ============

Each of the 363 writes that set a BUFFER_ERROR also ended the lock. The link
locked again at the new R in every case, and every locked sample after that
lock matched the source, without a retrain. In 13,096 writes the lock was
kept.

The cause lies in the interval that a change of R[2:0] makes differ from 8
cycles (Interface, section 10). A shorter interval at a lane with a small d
makes the locked read take a word that the core does not yet see, which is a
read from an empty buffer. A longer interval at a lane with a large d leaves
the marker and its followers longer in the buffer, and the lane side, which
sees the read pointer late through its synchronizer, flags an overflow while
the true occupancy stays at 7 or less.

The design is left as it is, because R is set during bring-up before RUN,
and the link locks at the new R. The Interface now names the exception in
section 3.3, and its row for a write of RELEASE_OFFSET while locked says that
a lane with d = 3 to 10 or d = 35 to 42 under the old R can report
BUFFER_ERROR and must then be retrained. These bounds lie three cycles beyond
the largest d seen at each end, because the sweep covered one set of lane
delays. Other lane delays, changes of more than 7, gate-level netlists and
the chip-level case were not swept.
