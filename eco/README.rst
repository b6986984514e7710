Metal-only ECO
==============

We make a late fix on the routed block with spare cells and new wires
alone, so that only the metal and via masks change. The base's RTL and
flow stay as they are and ``make`` rebuilds the base database. The ECO is a
set of scripts in this folder that start from the base's final database.

The present scripts are a rehearsal. They leave the function unchanged and
splice a pair of spare inverters into one short net of each clock domain
(``dsp_clk``, ``cfg_clk`` and ``mac_clk``), as a real fix would use the
spares. Since the function does not change, there is no RTL or bench patch.
A functional fix would carry its RTL change as a patch in this folder,
which make applies to a copy of the RTL, and its sign-off would take the
resynthesized netlist as ``files.synth``.

Running it
----------

``make eco-rehearsal`` builds ``build/masbate_cfo_eco/final.odb``,
``final.def``, ``final.v`` and ``final.gds`` from the base's ``final.odb``,
``final.def`` and ``final.spef``. Its stamp hashes those files and the
scripts, so it never reruns a base stage. ``ECO_BASE`` names another base
folder. ``make signoff`` runs it after the base's sign-off and then signs
it off as the ``eco`` variant::

    signoff run signoff/masbate_cfo.toml -D variant=eco --out build/signoff/masbate_cfo_eco

The variant (``signoff/masbate_cfo_eco.toml``) includes the same locked
limits, so ``lock`` judges it. Its ``[frozen]`` table starts from the
base's final database and keeps the base layers, placement, pins, ports,
clock trees and logic. Sign-off reads its ``layers`` as the masks that must
not change, so it lists M5 to M9 and V4 to V8. The rehearsal changes M1 to
M4 and V1 to V3, as ``compare.py`` measures, and a fix that needs a higher
layer must take it off that list.

Steps
-----

.. list-table::
   :header-rows: 1

   * - script
     - step
   * - ``rehearsal.tcl``, ``ECO_STEP`` = ``func_SS`` to ``shift_FF``
     - slack of the candidate nets, one mode and corner a session, as
       sign-off times them
   * - ``rehearsal.tcl``, ``ECO_STEP`` = ``edit``
     - choice of nets and spares, the splice, and the patched DEF without
       the changed nets' wires
   * - ``hold_wires.py``
     - scratch DEF in which every other net is special, with its wires,
       vias and patches as routing blockages
   * - ``route.tcl``
     - global and detailed route of the changed nets in a scratch session
       from that DEF, on M2 to M4 alone, since the variant holds M5 and
       above
   * - ``splice.py``
     - the routed nets' wiring into the patched DEF
   * - ``finish.tcl``
     - a fresh database from the spliced DEF, dont_touch marks set again
   * - ``check_drc.py``
     - the router's checker on that database, in a box 3 um around each
       changed net; a marker that names a changed net fails the target
   * - ``check_routes.py``
     - opens and shorts of the changed nets, from their shapes, pins and
       the shapes around them
   * - ``compare.py``
     - placement, pins, supply wires and every other net's wiring against
       the base, and the layers that changed
   * - ``flow/gds.sh``
     - the GDS, streamed from the ECO's own folder

The detailed router cannot route a few nets on the routed database. It
moves neighbours and the clock trunks, and on run 017's ECO database it
stopped on signal 11 (Closure runs, ECO route trials). In a session read
from a DEF in which every other net is special, the routers route only the
regular nets. The held wiring goes into that DEF as blockages and not as
special wires, because the router's checker skips its corner-spacing and
end-of-line keep-out rules between a regular wire and a special one, while
it judges a blockage as it judges a regular wire. The checker runs again on
the ECO's database, where the held nets are regular, so that a rule the
scratch session misses still stops the target.

Choice of nets and spares
-------------------------

The spares are the instances named ``spare_*``. A free pair is two
inverters whose inputs sit on a TIELO of their cluster and whose outputs
are open. That name pattern in ``rehearsal.tcl`` is the only setting that
a new base should need.

A candidate net has one driver and up to four loads, all standard cells,
with no port, macro, clock, scan enable or scan input pin and nothing
dont_touch. Its pins span at most 20 um, and a free pair lies within 20 um
of them. In each domain we take the candidate with the shortest detour
through a free pair among those with at least 150 ps of setup slack and
30 ps of hold slack in ``func`` at SS and FF, and in ``shift`` where the
net is timed there. The edit session prints each choice with its slacks,
length and detour.

The driver keeps the net and feeds the first inverter, which feeds the
second, which drives every load. The inverters leave their tie net, and a
tie net left with no load is removed and its TIELO output left open.

Records
-------

``build/masbate_cfo_eco/reports/eco.txt`` holds the choices and their
slacks, the spares used, the nets routed and removed, the changed layers,
the opens and shorts check, the router checker's result, the run time and,
after ``make signoff``, the verdict line. ``reports/compare.txt`` holds the
comparison with the base, and ``reports/check_drc_NET.rpt`` the checker's
markers in each changed net's box.

The ``eco`` variant's rows in the run table (``masbate_cfo-eco``) are
those of the rehearsal on run 025 with the held wiring as blockages.

Rehearsal on run 022
--------------------

Run 022 has no spares, so we proved the scripts on a copy of its final
database to which a test rig outside the repository added six clusters of
a TIELO and two INVx1, each in the place of one decap cell near registers
of one domain, with their tie nets routed by these same scripts. The
rehearsal then took these nets.

.. list-table::
   :header-rows: 1

   * - domain
     - net
     - spares
     - worst setup / hold slack before (ps)
   * - ``dsp_clk``
     - ``_015066_``, 1 load, 4.3 um
     - ``spare_1_inv0``, ``spare_1_inv1``
     - 341.1 / 111.3
   * - ``cfg_clk``
     - ``_017019_``, 2 loads, 3.2 um
     - ``spare_2_inv0``, ``spare_2_inv1``
     - 1587.8 / 45.4
   * - ``mac_clk``
     - ``_016562_``, 1 load, 0.6 um
     - ``spare_4_inv0``, ``spare_4_inv1``
     - 930.1 / 37.4

Nine nets were routed and three tie nets removed, on M1 to M4 and V1 to V3.
The other 113,851 nets, the placement, pins and supply wires came out
identical to the base, with no open or short on the changed nets and no
violation left by the router. The scratch route took 84 s and the whole
target 12.5 minutes on 4 threads, most of it in the four timing sessions.
Sign-off of the variant passed every check but ``record`` (29 passed, with
the base's setup and hold slack of 29.1 ps and 8.2 ps), in 58 minutes on
4 threads.

Rehearsal on run 025
--------------------

Run 025 is the first base with the real spares. The rehearsal chose these
nets and spares:

.. list-table::
   :header-rows: 1

   * - domain
     - net
     - spares
     - worst setup / hold slack before (ps)
   * - ``dsp_clk``
     - ``_000112_``, 1 load, 11.4 um
     - ``spare_r3_c5_inv_0``, ``spare_r3_c5_inv_1``
     - 426.9 / 57.7
   * - ``cfg_clk``
     - ``_017486_``, 1 load, 6.2 um
     - ``spare_r7_c5_inv_0``, ``spare_r7_c5_inv_1``
     - 1484.0 / 41.8
   * - ``mac_clk``
     - ``_016843_``, 1 load, 0.9 um
     - ``spare_r7_c4_inv_0``, ``spare_r7_c4_inv_1``
     - 814.8 / 37.6

Twelve nets were routed (the three cut nets, six new inverter outputs and
the three clusters' tie nets), and the other 112,812 came out identical to
the base. In the first run the scratch route used the whole signal stack,
and sign-off's ``frozen`` check failed on one new via up to M5::

    fail layer/M5: 1 changes: _017486_ (VIA45 new at 119.82 178.332)
    fail layer/V4: 1 changes: _017486_ (VIA45 new at 119.82 178.332)

``route.tcl`` now routes on M2 to M4 alone. The rehearsal then changed M1
to M4 and V1 to V3 only, and ``frozen`` passed 18 of 18, but sign-off of
the variant failed one check:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 1437 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _000112_ and _016375_ at 119.292 88.893 um

The scratch session then held the other nets' wiring as special wires. A
router patch of ``_000112_`` (a short M2 rectangle that the router adds for
minimum area) began 3 nm to the right of and 18 nm above a corner of the
held net ``_016375_``, 18.2 nm apart against the 20 nm of the M2
corner-spacing rule. The router's checker skips that rule and the
end-of-line keep-out rules between a regular wire and a special one: run
over the same box in the scratch session it reported nothing, and on a
small routed block it reported corner spacing, metal spacing and
end-of-line keep-out against a probe wire drawn as a regular wire or as a
blockage, but metal spacing alone against the same wire drawn as a special
wire.

``hold_wires.py`` therefore writes the held wiring as blockages, and
``check_drc.py`` runs the checker on the ECO's database around each changed
net. On a database spliced from the old scratch route the check fails with
sign-off's marker::

    marker: Corner Spacing on M2 at 119.2910 88.8840 119.2940 88.9020 um: _000112_ and _016375_
    router's checker: 1 markers on changed nets, 34 that name no changed net, in 12 boxes

With the blockages the same nets and spares route clean at the first try.
The patch of ``_000112_`` now reaches 6 nm past that corner, so the two
shapes run side by side at the 18 nm spacing::

    held nets 112812, identical 112812, differing 0
    changed layers M1 M2 M3 M4 V1 V2 V3
    275380 shapes of nets, pins and obstructions near the changed nets, 0 shorts
    router's checker: 0 markers on changed nets, 34 that name no changed net, in 12 boxes

The 34 markers that name no changed net are the same with either route.
They lie between shapes that the base holds too, where sign-off's
``routing`` check of the base finds none, and this check does not judge
them. The rehearsal took 799 s on 8 threads, and the result was the same
on 4. Sign-off of the variant with ``--record`` (8 threads, 22 minutes to the
verdict) passed ``routing`` 5 of 5 and ``frozen`` 18 of 18, wrote the
variant's rows in the run table, and ended::

    SIGNOFF PASS masbate_cfo-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
