Run 019: sign-off from a clean clone, with fill
===============================================

``make signoff`` ran in a fresh clone of commit e17626b, which adds the GDS
fill of run 018 to the code of run 017, with an empty build folder and an
empty HOME. It took 37 minutes (24 without fill, mostly the longer DRC and
LVS of the filled GDS and the fill itself, 4 and 5 minutes) and ended with
exit status 0.

.. code-block:: text

    PASS  lvs          11 of 11 items passed, 578 s
    PASS  drc          3 of 3 items passed, 610 s
    SIGNOFF PASS cem_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  lvs          11 of 11 items passed, 849 s
    PASS  drc          3 of 3 items passed, 885 s
    SIGNOFF OPEN tektite_cem (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

Every other figure equals run 017 (setup +1.170 and +1.103 ns, hold +0.134
and +0.080 ns, drop 0.056% and 0.848%), since the fill lies in the GDS alone
and the extraction reads the DEF, and both record checks passed (15 and 16
items). The open goal is again the lock's aspect ratio (``signoff/pending``).
The project's checks all passed, with the figures of run 017.
