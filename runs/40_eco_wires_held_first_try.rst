==================================================
40 ECO with every wire held, first try
==================================================

Run 36 missed setup at ss by 0.093 ns into ``read_ahead_reserve``, a flop
loaded from the read-ahead free count's next state, which settles late in
the cycle behind the allocation. The ECO's RTL patch now forms the reserve
from the registered count and a new flop, ``reserve_armed``, that holds the
enable of the cycle before. The flag then takes in every cycle the value
that the old flop held, and its path starts at registers. The ECO's bench
(``make eco-bench``) passes all sixteen runs on the patched RTL, and ``make
eco-synth`` gives 76,409 cells and 14,021 flops (base: 76,336 and 14,019).
The new logic alone is 42 gates and the two flops. The new flop's name in
the resynthesized netlist, ``u_pages.gen_list[1].gen_reserve.reserve_armed``,
replaces ``read_ahead_reserve`` in the frozen table's exceptions and in the
ECO's damaged inputs. It takes the template of ``cfg_read_reserve``
(``cfg_key[0]``), so that both registers sit on nearby leaves, for the hold
of the direct path between them.

The same run changed how the ECO treats base wires (run 38 held them in the
routes only). Every li1 and met1 shape of every routed net is read once
(1,482,321 shapes, 30 s), binned in 100 um tiles, and the shapes within
150 um of each new cell become placement blockages while the cell is
legalized. The detailed routes then hold every wire but those of the
changed nets.

The run stopped after placement::

   [WARNING DPL-0004] Placed in rows check failed (34300).
   [ERROR DPL-0033] detailed placement checks failed.
   Error: eco_layout.tcl, 702 DPL-0033

The blockages were still in place at ``check_placement``, which counts
every cell over a blocked site as out of its row. They are now removed
before each placement check, and the shapes themselves stay in memory for
the check that no unchanged net has wire under a new cell. A run with the
old placement and the new flag was started beside it and stopped when its
script was edited under it; it was not repeated, since run 41 served.

No layout was written, so there is no picture.
