=====================================================================
Run 24: release 1.1, make signoff from a clean checkout of 618b2a0
=====================================================================

``make signoff`` ran from a clean checkout of commit ``618b2a0`` (release
1.1, THREADS = 8), with ``build/`` linked to an empty folder and nothing
else running. It rebuilt release 1.0 from synthesis to GDS and ECO 1 on it,
both DEFs byte for byte those of runs 21 to 23 (sha256 ``278783c34f72ff72...``
and ``6af3b8971a3a9195...``), and ended with exit 0 after 127 minutes::

  SIGNOFF PASS taimen_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  sign-off command and own checks passed for release 1.0 and ECO 1
  SIGNOFF PASS taimen_hdc_eco1: 31 passed; not applicable: rebuilt, levels, faults
  ECO 1 sign-off command and own checks passed

Every own check of both layouts passed in the same command, the hand-off
views were built from the ECO layout and read back, and the ECO's
sign-off ran as an ordinary run. The release run of the ECO's configuration
in the checkout of run 22 at the same commit is run 23.
