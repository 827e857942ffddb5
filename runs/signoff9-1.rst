Whole sign-off of the slice at 9146779 (slice-signoff-9146779)
==============================================================

``make THREADS=12 signoff`` on a clean clone of 9146779 with an empty build folder
ran the slice's whole sign-off first, as the Makefile orders it. It passed 27
checks and failed one, so the top's run did not start.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1403 s
   ERROR coverage     1 of 2 items passed, 368 s
           error run: make exited with 2: ... Error: symbol `..._eval_initial__TOP__Vtiming__1__4...' is already defined
   SIGNOFF FAIL hac_slice (not signed off): 27 passed; failed: coverage

.. list-table::
   :header-rows: 1

   * - Figure
     - slice5-signoff-2 (40f30a0)
     - this run (9146779)
   * - Setup slack at SS
     - +27.1 ps
     - +24.6 ps
   * - Hold slack at FF
     - +8.8 ps
     - +9.1 ps
   * - Static drop (fed at the top's M7 landings from 5c3e393)
     - 1.01%
     - 1.13%
   * - Power
     - 100.9 mW
     - 100.8 mW
   * - Cells at synthesis
     - 28,882
     - 28,457
   * - Die
     - 12,921 um2
     - 12,921 um2

The mutants check now passes on the slice's draw (it caught 25 of 30 at 8eabfde,
before the lanes run). The coverage build, which compiles the bench with
coverage in Verilator, stops in the assembler on a symbol defined twice; the
plain bench build of the same run passed. It is listed as a fault of the tool
chain in ``signoff/pending`` and was not worked round in this session. The
top's slack and electrical checks, which its 8eabfde preview failed (80 scan
enables at 345 ps, and -3.1 ps on a raster input), pass on the layout of bee77b3.

The top's slack and electrical checks on the layout of bee77b3 (``signoff run
signoff/hac_top.toml --only slack,electrical``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 216 s
   PASS  slack        36 of 36 items passed, 217 s

The pictures in ``doc/images`` are of these layouts: the slice of 08a24bb (its
layout is unchanged since) and the top of bee77b3.
