Next change window
==================

These patches hold the RTL changes of the next change window, written by ``git format-patch`` from the
commits named in each file. They apply to the RTL of e8c8031 in order and are not in the layout:

- 0001 lets a slow walk restart while its D-stage step only parks it, which fixes review rows RV4, RV8
  and RV9 (the ``joins`` run's misses);
- 0002 adds the assertion that no two live entries hold one host key;
- 0003 keeps a slow walk from restarting in the R cycle of a stage-2 cache step, which fixes the
  host-key hazard recorded with the review of the second change window.

With them the bench passed every run, coverage and mutants, and the flow's synthesis gave
20,306.2 um2, 50.95% of the frozen core. The directed case that reaches the host-key hazard stays on
the branch where these commits were made and is not among these patches.
