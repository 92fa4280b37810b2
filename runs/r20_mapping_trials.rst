Mapping trials for the codeword loop
====================================

Run r18 left the codeword loop 2.14 ns short at placement, and its record
named the synthesis mapping as the next lever: ABC was called with
``-D 12500``, read as a delay target that lets every small module be mapped
for area. These trials placed the RTL of ``fab2955`` with changed mapping
settings, from working trees of commit ``447646f``, at three threads.

The delay target has no effect. Yosys writes ``-D`` only into its own
default ABC scripts; with ``-script`` it sources the given file unchanged.
A synthesis with ``-D 4000`` gave a netlist identical to the baseline's
(same checksum), so it was not placed. A target would not tighten a module
anyway: ABC ignores one below the module's best delay, and one above it
relaxes the mapping.

Three trials mapped a list of the loop's modules with a script of their own
(``map -r`` without the area-recovery and downsizing steps), and the rest
as before.

.. list-table:: Placement at 12.5 ns, slow corner
   :header-rows: 1

   * - Trial
     - Loop modules mapped for delay
     - Cells (logic)
     - Start util.
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - base (as r18)
     - none
     - 106,178 (96,802)
     - 48.0 %
     - -2.14
     - -3,124
     - 3,366
   * - T1
     - front end, window, parser, H.264 and MPEG-2 decoders, coefficient decoder, lane
     - 161,992 (146,105)
     - 54.2 %
     - -3.67
     - -7,556
     - 4,440
   * - T2
     - window, parser decoders, coefficient tables and length select, neighbour unit
     - 134,894 (122,226)
     - 51.4 %
     - -2.96
     - -5,988
     - 4,314
   * - T3
     - decoders and length select only
     - 111,195 (101,079)
     - 48.8 %
     - -3.69
     - -6,606
     - 4,146

Every endpoint family lost about the same amount. With area recovery off,
ABC shortened each module's own path only a little (the token table from
3.12 to 2.77 ns before wires, the level decode grew from 3.68 to 3.85 ns),
while the modules grew by 20 to 90 %. More gates hang on the window flops
and the length selects, so more gain buffers and clones appear after
placement: the shift took 3.9 ns in T2 against 3.3 ns in the base. T3
changed 4.7 % of the cells and still lost 1.55 ns, mostly in wire buffers,
which shows how much one placement of this netlist can move. None of the
settings is kept, and the ``-D`` argument stays as it is, since it changes
nothing. The loop has to be shortened in the RTL or in the placement.

Nothing past placement was run, and no testbench, equivalence check or
sign-off group judged the trial netlists (Yosys's ``check -assert
-mapped`` only).
