ECO of release 1.4
==================

Release 1.2 stays frozen in the project's own files: its RTL, testbench,
cases, constraints and layout scripts are those of the release, so make
rebuilds its layouts. Release 1.4 makes two changes to it by one ECO on each
grade's routed base. Each change is one patch, which make applies to a copy
of the project in this order:

- ``cull.patch`` (release 1.3) culls a chunk whose box lies wholly behind the
  eye (the class table in the interface specification, "Bounds transform")
- ``credit.patch`` (release 1.4) ignores a credit or token bit sampled at the
  d2d_clk edge where d2d_link_up rises ("Issue, credits and retire order")

``cull.patch`` holds:

- ``rtl/screen_project.sv``: the cull test at the w beat, carried to the
  output register, which clears pj_all and pj_visible of a culled chunk
- ``model/wdrr_model.py``: the class in the order of the table
  (``Router(use_cull=False)`` keeps release 1.2's rule), and
  ``model/check_cover.py``, which holds every corner of a culled box at w of
  at most 0
- ``model/make_cases.py`` and ``tests/cases``: culled boxes in the directed
  and random cases, and every case written again from the patched model
- ``tests/cull`` and ``model/make_cull_cases.py``: the cull case, which
  drives boxes at and around the rule beside the testbench (its own README
  says what it holds)
- the documents of the model and the cases

``credit.patch`` holds:

- ``rtl/d2d_link.sv``: the port registers of d2d_credit and d2d_token load
  each bit ANDed with the link-state register
- ``tests/credit``: the credit case, a bench of its own that holds the credit
  and token lines high while the link is down and counts the flits after
  each rise (its own README says what it holds)
- ``tests/cull/run.sh``: the cull case's fault mode takes only the cull's
  faults

Both patches are generated. Their lines are never edited by hand: change a
patched tree and write the patch again from it::

    make eco-source
    cp -r build/eco1/src TREE            # or keep a tree of your own
    (edit TREE, run python3 model/make_cases.py there)
    eco/make_patch.sh TREE eco/cull.patch     # or eco/credit.patch

``make_patch.sh`` compares every committed file (``git ls-files``, or the
tree outside ``build/`` without git) and every file of the tree outside its
``build/`` with the project's copy, with the earlier patches applied for
``credit.patch``, and writes one git-style diff per changed file, so that a
new file keeps its mode. ``eco/`` itself is left out. Binary
and empty files stop it, since the patch cannot carry them.

Make targets
------------

``make eco-source``
    copies the committed files to ``build/eco1/src`` and applies both
    patches in order with ``patch -p1`` (a patch that does not apply stops
    make, with patch's own lines). The copy is made again only when a committed file changes,
    by content, and its ``build/``, a plain folder, is kept. Then it writes
    ``build/eco1/designs/GRADE.json`` for each grade: the copy's design
    description with every path under ``build/eco1/src`` and
    ``+cases=build/eco1/src/tests/cases`` on each bench run, so that
    ``signoff run signoff/GRADE-eco1.toml`` from the project's root reads
    the patched RTL, bench and cases.

``make eco-synth GRADE=...``
    synthesizes the patched copy (``make synth`` inside it), to
    ``build/eco1/src/build/GRADE/synth/wimberley_drr.v``, the netlist that
    the ECO's sign-off configuration names.

``make eco-function GRADE=...``
    the patched copy's function checks, each of which runs, and any failure
    fails the target:

    - ``signoff run signoff/GRADE-eco1.toml --only
      lock,design,bench,coverage,mutants --out
      build/GRADE/signoff/eco1_function``
    - inside the copy, the checks beside the bench: ``bench-inside``,
      ``bench-extra``, ``bench-early`` and ``xcheck``
    - the cull case and the credit case, ``tests/cull/run.sh`` and
      ``tests/credit/run.sh`` inside the copy, each also in its fault mode
    - ``equivalence-synth`` inside the copy: the synthesized patched
      netlist proved equal to the patched RTL

    Logs go to ``build/eco1/work/GRADE``.

Faults
------

``faults/`` holds faults of the patched RTL, each a patch for ``patch -p1`` on
the patched copy. The patches stay outside ``cull.patch`` and
``credit.patch``, and the copy gets them with the project's other files. The
``cull_*`` faults change ``rtl/screen_project.sv`` alone. The fault mode of
the cull case, ``tests/cull/run.sh DESIGN WORK faults`` inside the copy,
applies each to a copy of the RTL and fails unless the case or one of the
testbench's runs catches it. The case's README lists the faults and what
caught each. ``credit_unqualified.patch`` takes the credit mend out of
``rtl/d2d_link.sv`` again, and the fault mode of the credit case
(``make eco-function-part ECO_PART=credit-faults``) fails unless every run of
the case catches it.

Frozen sources
--------------

CI runs the function checks on the patched copy alone, so it must know that
the frozen design is still the one that release 1.2 signed off.
``frozen.sha256`` holds the SHA-256 of each of its sources as commit 6ecc572
has them, and ``make check-frozen`` reads every listed file of the checkout
and compares. It needs no git history, so a shallow clone can run it. The
manifest is generated by ``make_frozen.sh``, which reads each file with ``git
show`` at the release commit, and is never edited by hand.

=================  ===================================  ==========================================
Group              Files                                Why it is held
=================  ===================================  ==========================================
rtl                ``rtl/``, ``design.json``,           the bases' netlists and the bench's
                   ``designs/`` (34)                    design; the descriptions give the files
                                                        and the lane define
constraints        ``constraints/`` (2)                 read by synthesis and by every layout
                                                        stage of the bases
layout             ``flow/config.mk``, the 16 scripts   what the bases are built from. The
                   its hooks reach, the three grade     scripts are found as ``make`` finds a
                   outlines and ``tools/synth.tcl``     stage's files (``flow_stages.py``) on
                   (21)                                 the release's config. ``flow/eco.tcl``
                                                        and ``flow/picture.tcl`` are left out,
                                                        since no base reads them
tb                 ``tb/`` (7)                          the testbench, its models and its runs
tests              ``tests/`` (247)                     the cases the bench reads and the checks
                                                        beside it, with their planted faults
settings           each grade's layout settings from    the Makefile itself has changed since
                   the Makefile (3)                     the release, for the ECO's targets
=================  ===================================  ==========================================

Of ``tests/``, 224 files are held as the release has them. 21 belong to
the exponent check beside the bench (``tests/extra``) and its planted fault
(``tests/bench``), which came after the release: 18 new files and
``tests/extra/run.sh``, ``tests/extra/README.rst`` and
``tests/bench/run.sh``, which they extend. These are held as commit 3d5876f
has them. The clock check's planted faults, ``tests/clock/plant.tcl`` and
``tests/clock/run.sh``, gained a late member of a flop group and are held as
commit 999f5e6 has them. Neither change touches a file that the release's
sign-off read.

The check fails on:

- a listed file that is changed, missing or unreadable
- a file in ``rtl/``, ``designs/``, ``constraints/``, ``tb/``, ``tests/`` or
  ``flow/grades/`` that the manifest does not list
- a file that the base of a grade reads and the manifest does not list.
  ``make frozen-inputs GRADE=...`` prints what the base reads, as the
  Makefile names it: the design description, the RTL files, both
  constraint files, the synthesis script, the outline, the flow config
  and every file that its hooks reach. A path outside the project (the
  sign-off command's SDC helper) is printed and not checked.
- layout settings of a grade that differ from the release's, or a grade
  whose inputs are not listed
- a manifest line that is not a hash and a path

The project files that the release's layout scripts open by a name built
at run time are the two constraint files and the grade's outline, found by
searching the scripts for their source, open and read commands. The
Makefile lists all three. A file opened that way by a later script would
not show up among the base's inputs. ``make check-frozen-faults`` copies
the frozen sources and plants eight faults, one for each case above (the
changed file is an edited RTL line), and the check must fail on each.

To hold a new file, change ``make_frozen.sh`` and run it again in a clone
with history::

    eco/make_frozen.sh                   # rewrites eco/frozen.sha256
