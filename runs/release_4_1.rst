Release 4.1 run
===============

Release 4.1 is commit 757fb50. In a clean clone of it, with an empty HOME
and a ``build/`` of its own, ``make signoff`` ran with status 0 in 90 min
36 s on the project's machine, while the kit's DRC deck ran on the side
(``kit_drc_a47_b48.rst``). It built the two netlists and the three
revisions through the whole flow to GDS at 8 threads, ran the floorplan
checks, the early and layout groups of the sign-off command, the whole
sign-off of each revision at the release bars with the locked testbench
and goals, the project's own checks and hand-off views, and the clock
reports of all three revisions, each judging its targets.

The final DEF files equal those of the record runs: A 7a942898 (A47),
B dfd49993 (B48), C 9bff0ae4 (C46).

Sign-off at the release bars::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scr_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock reports, on the release run's parasitics::

   A: core_clk register skew 0.138 ns, target 0.15 ns: met
      fs_clk register skew 0.027 ns, target 0.04 ns: met
      SRAM leads: 20 of 20 within their windows
   B: core_clk register skew 0.141 ns, target 0.15 ns: met
      fs_clk register skew 0.015 ns, target 0.04 ns: met
      SRAM leads: 20 of 20 within their windows
   C: core_clk register skew 0.133 ns, target 0.15 ns: met
      fs_clk register skew 0.019 ns, target 0.04 ns: met
      SRAM leads: 12 of 12 within their windows

The own checks passed, each bad-input counterpart seen to fail where it
should: ``make correlate`` in A, B and C (every figure 0.0000 ns from
sign-off's) and ``correlate-bad``, ``clock-report-bad``, the proofs of the
three layouts against the RTL (EQUIVALENT), the scan shift simulations
(16 chains, every scan flip-flop on a chain, no spare), TopMetal2, the
pins against release 1.1 (A, B) and by edge and order (C), the floorplan
checks and their bad pin and chained spare, the four-state simulation,
the colour killer mutants, and the hand-off views of A, B and C with their
eight bad inputs refused. The ``FAIL`` lines in the log are those of the
bad inputs, for example::

   FAIL: no parasitics of sign-off newer than the layout in build/checks/a/no_parasitics, so the targets can't be judged
   PASS: the clock report refuses to judge revision a without sign-off's parasitics

Commits after 757fb50 change only records and documents.
