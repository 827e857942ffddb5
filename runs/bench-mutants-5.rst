bench-mutants-5: proofs of two survivors of the top's draw
==========================================================

Two survivors of the top's draw (bench-mutants-4) change logic whose effect never reaches an
output, so no test can catch them. Each was proved equal to its module with
``tools/mutant_proofs/prove.sh MUTANT module FOLDER`` (as in bench-mutants-3, at two threads),
on the RTL of 2c70467. A module proof holds for every instance in the top, because the
module's outputs are the same for every input sequence.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Mutant
     - Change
     - Claim
     - Verdict
   * - 24
     - In the result arbiter, the credit read of a head whose light is out of range gives
       ``4'b0010`` instead of 0
     - from reset (``reset`` high for two cycles), every input free
     - ``EQUIVALENT (exit 0)``, 1.7 s
   * - 14
     - In the write-port provision's register of slice 6, lane 3, the output reads 0 whatever
       the flop holds
     - from any power-up of the unchanged register (it has no reset)
     - ``EQUIVALENT (exit 0)``, 0.6 s

Mutant 24 is masked because a head whose light is out of range is never eligible, so its
credit bits are never used. Mutant 14 is the value that the register loads at every clock edge,
so the unchanged register equals it from its first edge on; the proof says that the mutant acts
as the register powered up with ``QN`` high. The first run of mutant 14 asked for a reset and
ended ``UNCHECKABLE-SETUP (exit 4): bad-configuration reset names no bit``, since the module has
no reset pin; the job then took the mode that needs none.

The sign-off command's mutants check draws its own proofs, which did not settle either mutant
on A0, so the check still counts both as survivors and the top's figure stays at 25 of 30
(``signoff/pending``). On A1's RTL, whose draw holds the arbiter's change too (number 23 there),
the check's own proof did settle it as equivalent (top-a1-signoff-47db76b), and the same changes
as survivors 0, 1 and 23 of A0 were caught by A1's bench (numbers 0, 1 and 22 there). The other three survivors (0, 1 and 23) sit in the declaration
queue's entries 1 to 3, which only A1's order fills. At module scope they are reachable, and at
the top with one open slice the proofs of bench-mutants-3 ended without an answer, so their
reason is still a reading of the RTL.
