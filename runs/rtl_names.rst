=========
rtl_names
=========

Why sign-off's rtl check failed on run release_1_3's final netlist, and the synthesis change that
mends it (e1dd8bd). RTL at 74e2030 throughout (the RTL of release 1.3).

What the failure was
====================

The check compares the final netlist with the RTL register by register. Its list of points that
are not proved (the check's rtl/points.txt of run release_1_3) held 1,726 RTL registers and 1,908
netlist registers without a partner, 2,662 registers unmatched, 249 whose next state differed and
10 undecided. Nearly all of them are array elements::

    only in the RTL: u_tile_cache.fill_data[7][126]
    only in the final netlist: u_tile_cache.fill_data[0][509]
    differs registers u_tile_cache.fill_data[1][0]
    only in the RTL: u_tile_cache.line_owner[127][2]
    only in the final netlist: u_tile_cache.line_owner[0][100]

``fill_data`` is eight words of 128 bits in the RTL. Synthesis (Yosys 0.69, ``synth -run :fine``)
merged its words two and four at a time before mapping them to flops, so the flops were named
``fill_data[0][0]`` to ``fill_data[0][511]`` and ``fill_data[1][0]`` to ``fill_data[1][511]``. The
check names the RTL's registers by element (``fill_data[7][126]``) and pairs by name, so
``fill_data[1][k]`` of the netlist, a bit of another word, was paired with element 1 and differed,
and the rest found no partner. The same held for ``line_owner``, ``fill_older``, ``fill_set``,
``fill_row``, ``fill_entry``, ``entry_older``, the blend lanes' ``hold`` and others; what reads
them differed in turn (``fetch_engine.bucket``, ``axi_wstrb``).

Release 1.2's RTL of the tile cache is the same. Synthesized on this machine at c0eeead, it gives
the same merged names (512 and 256 flops under ``fill_data[0]`` and ``fill_data[1]``). Release
1.2's sign-off ran on another machine, whose Yosys version is not recorded, so why its rtl check
passed is not known.

Run release_1_3's record said that equiv proved the synthesized netlist equal to the RTL. That was
wrong: equiv compares the final netlist with the synthesized one, which it proved; nothing before
this run compared the synthesized netlist with the RTL.

Mend and its check
==================

Synthesis now maps every array to one register per word right after elaboration (``proc``,
``memory_collect``, ``memory_map``), before any pass can merge words, so each flop keeps its
element's name. A name comparison of the synthesized flops with the registers of the RTL as the
check reads it (its own Yosys script, run by hand on the RTL) counted 14,766 of 14,790 flops named
like an RTL register, against 13,047 of 15,071 before. The new netlist has 79,933 cells and
27,454.5 um2, against 81,478 and 27,623.8.

The rtl check alone was then run on the new synthesized netlist, in a scratch configuration whose
odb was that netlist's floorplan database (``signoff run ... --only rtl``, 01:37 to 01:49 UTC)::

    PASS  rtl          7 of 7 items passed, 714 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 48 of 46704 compare points rest on 20000 random cycles
            (u_axi_bridge.u_ar_fifo.storage[0][0], u_axi_bridge.u_ar_fifo.storage[0][1],
            u_axi_bridge.u_ar_fifo.storage[0][2] and 45 more)

The same check on run release_1_3's final netlist had taken 3,076 s to fail. The 48 points that
rest on random cycles are the words of the AR FIFO.

A first version of the change also dropped the line ``renames -wire``, taken for a typing error.
It is Yosys's ``rename -wire`` under the name that ``yosys -import`` gives it beside Tcl's own
``rename``: without it flops took names from the nets around them (``core_release``'s from its
data input, the regional enable flops ``u_clock_control.fc_run_INVx1_..._QN`` and the like), and
placement stopped, finding no enable flop by its name. The line stays.

The smaller die that the new cell area gives (293.058 x 196.830 um) moved the supply points of the
IR check; ``make power-sources`` wrote them again from the new power grid (f4d8f65).
