Releases
========

A release is named by its commit. Each one is a commit on which
``signoff run --release`` gave SIGNOFF PASS at both levels, in the clone of
a clean ``make signoff`` whose record it names.

======= ========== ============================ ===================================
Release Commit     Clean make signoff           Record
======= ========== ============================ ===================================
1.0     19817b4    make_signoff_3 (72c7d7b)     release_1.0.rst
1.0.1   9a3d256    make_signoff_6 (8a5b9c3)     release_1.0.1.rst
======= ========== ============================ ===================================

Each release commit differs from the commit of its clean run only in
documents and in runs/signoff.csv, which that run wrote with ``--record``.
