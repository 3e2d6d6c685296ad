Cull ECO of release 1.3
=======================

Release 1.2 stays frozen in the project's own files: its RTL, testbench,
cases, constraints and layout scripts are those of the release, so make
rebuilds its layouts. Release 1.3 culls a chunk whose box lies wholly behind
the eye (the class table in the interface specification, "Bounds transform").
Every file that the cull changes is carried by one patch, ``cull.patch``,
which make applies to a copy of the project:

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

``cull.patch`` is generated. Its lines are never edited by hand: change a
patched tree and write the patch again from it::

    make eco-source
    cp -r build/eco1/src TREE            # or keep a tree of your own
    (edit TREE, run python3 model/make_cases.py there)
    eco/make_patch.sh TREE               # rewrites eco/cull.patch

``make_patch.sh`` compares every committed file (``git ls-files``, or the
tree outside ``build/`` without git) and every file of the tree outside its
``build/`` with the project's copy, and writes one git-style diff per changed
file, so that a new file keeps its mode. ``eco/`` itself is left out. Binary
and empty files stop it, since the patch cannot carry them.

Make targets
------------

``make eco-source``
    copies the committed files to ``build/eco1/src`` and applies the patch
    with ``patch -p1`` (a patch that does not apply stops make, with patch's
    own lines). The copy is made again only when a committed file changes,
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
    - the cull case, ``tests/cull/run.sh`` inside the copy
    - ``equivalence-synth`` inside the copy: the synthesized patched
      netlist proved equal to the patched RTL

    Logs go to ``build/eco1/work/GRADE``.

Faults
------

``faults/`` holds faults of the patched RTL, each a patch for ``patch -p1`` on
the patched copy that changes ``rtl/screen_project.sv`` alone. The patches
stay outside ``cull.patch``, and the copy gets them with the project's other
files. The fault mode of the cull case, ``tests/cull/run.sh DESIGN WORK
faults`` inside the copy, applies each to a copy of the RTL and fails unless
the case or one of the testbench's runs catches it. The case's README lists
the faults and what caught each.
