ECO that keeps its round's database: the extraction's rewrite
=============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``91caa17`` with an empty build folder, stopped when the station's sign-off
had reported and the top had reached global routing.

The station's ECO mended its one load in round 0 (``_20490_``, an
``sg13g2_inv_1`` that feeds the enables of three clock gate copies, became
``sg13g2_inv_2``), found nothing to mend in round 1, and kept the database
that round 1 had written at its start. Sign-off (``signoff run``)::

    FAIL  routing      5 of 8 items passed
            fail rules/Min_Area/Metal2: 7730
            fail rules/Min_Area/Metal3: 1475
            fail rules/Min_Area/Metal4: 531
    FAIL  electrical   19 of 20 items passed
            fail pending/capacitance/*: nothing fails under the pending row msa_station:electrical:capacitance/*: remove the row
    PASS  slack        36 of 36 items passed
    PASS  lvs          10 of 10 items passed

No net was open and the load was gone. The Min_Area markers sat where the
router adds its minimum-area patches. The wire of net ``_00002_`` in this
database had no patch and was written in one path with its pins in it
(``PATH Metal1 ... ITERM``), where r14's had five patch rectangles in the
router's own form: round 1 had written the database after its extraction,
and the extraction rewrites each wire in its own order without the patches.
The flow's final step has always written its database before extracting.
Fix (commit ``7741d61``): each round writes its database before its
extraction, and the ECO writes its result before the extraction that judges
the last round.

The top of r16 was run through the ECO of commit ``d33336f`` on its filled
database as a check of the RSZ-0074 guard: round 1 logged "electrical repair
stopped: RSZ-0074" and went on with its hold cells; the run was stopped
before its route to free the machine for r18.
