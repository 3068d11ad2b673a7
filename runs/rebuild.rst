Clean rebuilds and content stamps
=================================

Rebuild of the third layout
---------------------------

``make signoff`` ran in a fresh clone of commit ``86b55f7`` with an empty
build folder and eight threads. Its RTL, constraints and flow equal those of
commit ``a63e9e3``, whose layout passed the earlier sign-off. It took 96
minutes and ended in SIGNOFF PASS with 30 checks passed, the outline goal and
the record check among them, and every project check passed (``make``
returned 0).

The synthesized netlist equals the one behind the layout of ``a63e9e3`` but
for Yosys's source path attributes. The layouts part at global placement.

.. list-table:: Where the two builds part
   :header-rows: 1

   * - Step
     - Layout of ``a63e9e3``
     - Clean rebuild at ``86b55f7``
   * - Timing-driven placement, first worst slack
     - -500 ps
     - -250 ps
   * - Global placement, iteration kept
     - 1796
     - 1980
   * - Placed cells
     - 62,401
     - 62,754
   * - FF hold at sign-off
     - +7.9 ps
     - +1.1 ps

The cause is the two-step build of the third layout. Its synthesis and global
placement ran at commit ``74cacbb``, where the scan ports had 500 ps of
budget outside shift, and the later stages at ``a63e9e3`` with 250 ps. The
timing-driven placer read the budget as its worst slack (``GPL-0106`` above)
and weighted the nets by it, so the stages from global placement on had other
inputs. The earlier record called that change inert before the chains are
stitched, which was wrong. The rebuild, not the third layout, is the
reference from here on, and every stage of a build now runs at one commit.

The release run repeated the rebuild from a second fresh clone of commit
``bead341``, whose flow before the ECO stage equals that of ``86b55f7``: the
same netlist but for source paths, the same kept placement iteration, scan
chains and hold buffer counts, and 397,884 um of wire with 0 router
violations (release.rst).

Content stamps
--------------

Each stage of the Makefile depends on a stamp in ``build/bonobo_idx/stamps/``
that holds the MD5 sums of the stage's committed inputs and the flow's
settings (thread count, barred cells, SDC). The stamp's recipe runs on every
call, under ``make -n`` too, and rewrites the stamp only when its content
differs, so a stage reruns when its inputs change and not when their dates
do.

The CI rehearsal of commit ``056fb97`` built synthesis and global placement in
a fresh clone. Every committed file of that clone was then touched, and the
plan was empty::

  $ git ls-files | xargs touch
  $ make -n global_place | grep -v md5sum
  $

A comment line appended to ``flow/pdn.tcl`` then planned the power grid and
every stage after it, and nothing before it::

  $ echo "# content change" >> flow/pdn.tcl
  $ make -n global_place | grep -v md5sum
  make --no-print-directory -C /opt/orfs/flow ... do-2_4_floorplan_pdn
  make --no-print-directory -C /opt/orfs/flow ... do-2_floorplan do-2_floorplan.sdc
  make --no-print-directory -C /opt/orfs/flow ... do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

A third clone of the release commit ``bead341``, laid over the release run's
kept build folder, planned nothing for ``make -n final`` either (no line
besides the stamp commands).

A change that is later undone rewrites the stamp twice, so its stage reruns
once more. A build folder from before the stamps has none, and its first
build under them reruns every stage.
