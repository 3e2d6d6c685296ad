CI on a nearly full disk
========================

CI of fbd0b93, whose changes after the release commit 011ed41 are documents
only, failed five steps of 63 in 1,254 s::

  failed: wimberley_drr_lanes3.eco-equivalence wimberley_drr_lanes4.eco-bench-extra
  wimberley_drr_lanes4.eco-bench-early wimberley_drr_lanes4.eco-cull-case wimberley_drr_lanes4.eco-equivalence
  58 passed, 5 failed in 1254 s

The three-lane equivalence of the patched netlist ended after 49 s, where it
takes 30 to 41 s when it passes, with no answer::

  Found difference: NOT VERIFIED (INCONCLUSIVE: budget-exhausted, no-proof)

The log excerpt that CI printed was cut before the four-lane steps, so their
own messages were not read. All five are the last steps of the run, from
about 1,190 s on, and the same five steps had passed at 011ed41.

Cause
-----

Just after that run the machine's disk had 12 GB free, because 80 GB of
earlier build folders were left on it. A fresh clone of fbd0b93 with those
folders removed (80 GB free) passed 63 steps of 63 in 1,385 s, and its
``build/`` grew steadily to 13.2 GB at the end (sampled every 30 s)::

  1262 s  10,232 MB
  1322 s  12,346 MB
  1383 s  13,238 MB

So the failing run most likely ran out of disk in its last minutes, when
the patched copy's benches and equivalence jobs write. This is inferred
from the free space and the growth curve. The failing run's own disk use was
not seen. The biggest parts are the Verilator builds of the planted bench
faults (211 MB each, 4.2 GB over the three grades) and the patched copy's
build (3.8 GB).

Fix
---

``scripts/ci.sh`` now reads the free space of ``build/`` before any step and
stops with a clear message when less than ``CI_DISK_MB`` (15,000 MB by
default, the measured 13.2 GB with some margin) is free. A ``df`` line that
it can't parse stops it too. The report's last line gives the space left.
Run with ``CI_DISK_MB`` above the free space, it fails at once::

  build/ has 80106 MB free, of the 999999999 MB that CI needs
  too little free space for CI

The fault builds are not removed after their runs, because the bench fault
script is one of the frozen test files.

CI of 6700660, the commit after the check, on a fresh clone with HOME empty,
passed 63 steps of 63, and its ``build/`` again reached 13.2 GB::

  build/ has 93332 MB free, of the 15000 MB that CI needs
  63 passed, 0 failed in 1271 s, 80106 MB left free
