Placement trials on three changes
=================================

Three changes were each placed once from working trees of commit
``ceb5b25`` (the flow of run r09), with four threads, to judge them at
placement before any of them is committed. Only the first is kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Worst slack (ns)
     - Total negative slack (ns)
     - Codeword loop (ns)
   * - r09, reference
     - 105,012
     - -3.84
     - -8,628
     - -3.55
   * - H.264 parser decode
     - 104,726
     - -3.02
     - -6,754
     - -2.58
   * - Parser decode, lanes mapped whole
     - 97,942
     - -3.45
     - -7,148
     - -2.98
   * - Decoder window copies and neighbour rows
     - 109,670
     - -4.42
     - -12,282
     - -3.85

The parser trial decodes the short Exp-Golomb codes straight from the
window, beside the leading-zero count, and loads the late-check, fault and
call registers without waiting for the fault decode. Its worst slack
improves by 0.82 ns and the codeword loop by 0.97 ns, since the parser's
length no longer follows the short-code decode. The worst endpoints are
now the neighbour unit's ``nc_class`` and ``above_row``, the bit window and
the record FIFO, all between -2.9 and -3.0 ns.

Mapping each lane as one module in ABC, instead of unit by unit, gave 6.5 %
fewer cells but 0.43 ns less slack than the same RTL mapped by unit, so the
synthesis script stays as it is.

The third trial gave the coefficient decoder five copies of the next
window, a thermometer code of the window's fill and a later load of the
neighbour rows. The rows improved, but the copies and the code load the
window's next-state logic, and the copies themselves became the worst
endpoints at -4.3 ns. That trial also let a block after a left-out block
take 2k+3 cycles, which the decoder's unit bench allowed. The window copies
and the code were dropped. The neighbour part was kept in a second form that
forms the class of every block ahead and meets 2k+2 after a left-out block
too, and the unit bench now holds that case to 2k+2 exactly (commit
``536e797``).
