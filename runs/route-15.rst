route-15: a clean make at 9decab5, and the rule repair timed on its own wires
==============================================================================

route-15 is ``make signoff`` of a clean checkout of ``9decab5`` in an empty build folder at eight threads, the
first run from synthesis to sign-off with the ECO's trunk sessions (``ef17113``) and the rule repair stage in the
chain. It ran on two machines and failed the same way on both. Its logs and databases are not kept here, so
what follows is read from its sign-off lines and from the stages' scripts.

Result at 9decab5
-----------------

Sign-off failed on two items that ``signoff/pending`` did not list, besides the rows that it did:

.. code-block:: text

   ska:lvs:shorts: 1 shorts: net24257 to net24261
   ska:slack:hold/func/FF: -0.000374 ns (at least 0), u_store.g_bank[3].u_queue.g_entry[1].stored_payload[37]$_DFF_P_/QN
      to u_store.g_bank[3].u_ram.u_macro/wd_in[37]; 1 of 41225 endpoints miss, by 0.000374 ns in all
   ska:slack:hold/shift/FF: -0.000374 ns (at least 0), same path; 1 of 41257 endpoints miss
   ska:routing:rules/Short/M6: 1 in build/signoff/routing/violations.txt: net24257 and net24261 at 132.732 34.896 um
   ska:routing:shorts: 1 shorts: net24257 to net24261 on M6 at 132.734 34.896 um

Cause
-----

Both come from the rule repair stage, the last stage that changes wires. Its router runs over the closed design
with no wire held, and its later passes route again every net at a violation, trunks included. The stage then
saved the database with whatever the router had left, and it timed nothing. route-14 ran the same stage on
route-13's closure and its router left one M3 spacing violation that the sign-off did not count, and hold at FF
came out at +4.8 ps, so nothing showed the gap there. On route-15's closure the router left a short, and the
wires that it moved took one flop to SRAM write data path below the 5 ps that the closure had left.

Fix
---

The stage (``flow/rule_repair.tcl``) now runs up to three routing sessions, each followed by a timing session in
an openroad process of its own.

* The timing session (``flow/rule_repair_timing.tcl``) lists every signal net with a wire within 1 um of a
  violation that the router left, on its layer or the routing layers next to it, extracts the wires and times SS
  and FF. An endpoint under 2 ps of hold asks for a hold repair.
* The next routing session (``flow/rule_repair_route.tcl``) runs the resizer's hold repair on that SPEF with the
  other cells locked, gives the changed nets incremental guides, takes the wires off the listed nets and routes
  again.
* The stage ends on a run whose timing session asks for nothing.

The runs that put two trunk nets back to their own wires are gone, since on route-14 they changed nothing.

Trial
-----

To try the changed stage on the full design, ``9decab5`` was built again here at eight threads from an empty
folder through the detailed route (2 hours 41 minutes for the detailed route, 24.3 GB at its peak, 0 router
violations and 0 trunk pieces below M6). The ECO and closure take several hours more, so the stage ran in a
scratch folder with the detailed route's database in place of the closure's. That database has more to repair
than a closure result: its signals were routed with the trunks held, so the router's first pass counts the
violations against the trunks that route-13 showed.

The first routing session stopped after 6 minutes with DRT-1231, a pin that the router found no access point for,
on a flop whose nets the session had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_output.u_group_fifo.g_entry\[0\].stored\[115\]$_DFF_P_/SE does not have access point

The ECO stage meets the same error and takes the wires off the pin's net and its neighbours' (``flow/eco.tcl``),
so the stage now does likewise. It adds the pin to the run's edits and starts a new routing session, which took
the wires off 38 nets within a micron and a row of the flop, and went on:

.. code-block:: text

   rule repair route: wires taken off 38 nets near leftover violations and pins without access
   [INFO DRT-0199]   Number of violations = 787.
   [INFO DRT-0199]   Number of violations = 505.
   [INFO DRT-0199]   Number of violations = 500.
   [INFO DRT-0199]   Number of violations = 0.
   rule repair route: 1492 trunk nets, 0 pieces below M6 before, 3 after
   rule repair route: 0 router violations left, 31.5 minutes
   rule repair timing ss setup: worst slack 10.8 ps, tns 0.0 ps
   rule repair timing ss hold: worst slack 13.8 ps, tns 0.0 ps
   rule repair timing ff hold: worst slack -6.1 ps, tns -18.6 ps
   rule repair timing: 1 edits, 0 nets to route again, 22 hold endpoints under 2.0 ps

Hold at FF is short here because the database is from before the ECO. Run 2 repaired it on run 1's SPEF and
routed again:

.. code-block:: text

   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   rule repair route: hold repair added 24 cells
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 0.
   rule repair route: 0 router violations left, 32.2 minutes
   rule repair timing ss hold: worst slack 20.9 ps, tns 0.0 ps
   rule repair timing ff hold: worst slack 0.6 ps, tns 0.0 ps
   rule repair timing: hold 0.63 ps at u_refill.u_buffer.g_macro[0].u_macro/wd_in[229]

=============================  ==========================  ==========================
item (flow timing, extracted)  run 1                       run 2
=============================  ==========================  ==========================
router violations left         0                           0
setup, SS                      +10.8 ps                    +10.8 ps
hold, SS                       +13.8 ps                    +20.9 ps
hold, FF                       -6.1 ps (22 under 2 ps)     +0.6 ps (1 under 2 ps)
trunk pieces below M6          3                           3
=============================  ==========================  ==========================

The instance count rose by 24 cells where the resizer reports 9 hold buffers, and we have not read why. The
resizer aimed at 2 ps on the new nets' missing wires and the routed result came out at +0.6 ps, so the margin
of 2 ps may be too thin to end in one run. Run 3 would have repaired that last endpoint again. It was stopped
for the end of the working session and did not run, and the sign-off command did not run on the trial's
database. The three trunk pieces below M6 that run 1 left are new misses of the trunk rule on this database.

Second change
-------------

The stage above still saved its third run's database when that run asked for more edits, and its hold repair
aimed at 2 ps with no allowance for a difference between its timing and sign-off's. From ``47e7820``:

* the stage ends only on a run with no router violation and no endpoint under a floor of 2 ps at SS or FF, and
  after the fourth run it fails and saves no database, so neither item can reach finish or sign-off;
* a hold repair runs where an endpoint is under the floor and aims at 5 ps, the closure's margin, to leave room
  for the 1.4 ps that the trial lost between the resizer's estimate and the routed wires;
* the ring of signal nets that lose their wires around a leftover violation is a micron after run 1 and widens by
  a micron a run;
* the route session lists the masters of the cells that the hold repair adds, since the trial's 24 new cells
  against 9 reported hold buffers are still unexplained.

The floor covers differences up to 2 ps between the stage's timing and sign-off's. The comparison of route-2
found none on register paths (``route-2-timing.rst``), and route-14's finish stage read hold at FF 0.3 ps under
sign-off. The driver's control flow was tried with stand-in child sessions (clean at run 3, a failure after run
4, clean at run 1).

On a new machine ``9decab5``'s stages were built again from an empty folder at eight threads, from a clean clone
of ``8e026a8``, whose stages before the rule repair have the same inputs. The detailed route took 2 hours 47
minutes (24.3 GB at its peak) and gave the same figures as the first rebuild: 0 violations, 1492 trunk wires, 0
trunk pieces below M6. The changed stage's timing session on that database, and then the stage's first run with
the hold repair that this timing asks for, ran in a scratch folder:

.. code-block:: text

   rule repair timing ss setup: worst slack 11.4 ps, tns 0.0 ps
   rule repair timing ss hold: worst slack 13.8 ps, tns 0.0 ps
   rule repair timing ff hold: worst slack -6.1 ps, tns -18.6 ps
   rule repair timing: 68 hold endpoints under the margin of 5.0 ps
   rule repair timing: 1 edits, 0 nets to route again, 22 hold endpoints under the floor of 2.0 ps
   [INFO RSZ-0046] Found 68 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   rule repair route: hold repair added 74 cells (74 BUFx2_ASAP7_75t_R)
   [ERROR DRT-1231] Pin u_output.u_group_fifo.g_entry\[0\].stored\[115\]$_DFF_P_/SE does not have access point
   rule repair route: wires taken off 38 nets near leftover violations and pins without access

The second attempt routed, and its timing session read:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 995.
   [INFO DRT-0199]   Number of violations = 0.
   rule repair route: 1492 trunk nets, 0 pieces below M6 before, 3 after
   rule repair route: 0 router violations left, 30.5 minutes
   rule repair timing ss setup: worst slack 10.8 ps, tns 0.0 ps
   rule repair timing ss hold: worst slack 20.9 ps, tns 0.0 ps
   rule repair timing ff hold: worst slack 0.6 ps, tns 0.0 ps
   rule repair timing: hold 0.64 ps at u_refill.u_buffer.g_macro[0].u_macro/wd_in[229]
   rule repair timing: hold 2.83 ps at u_refill.u_buffer.g_macro[0].u_macro/wd_in[201]
   rule repair timing: 2 hold endpoints under the margin of 5.0 ps

So the cells that the hold repair adds beyond its count of hold buffers are buffers of the same kind, and the
DRT-1231 of the first trial came back on the same pin and was handled in the same way. The margin of 5 ps did not
lift the worst endpoint: it ends at +0.64 ps on the same refill buffer write data pin as with 2 ps, under the
floor, so the stage would have gone on to a second run. We have not read why the resizer leaves that pin. The
trial was stopped there for the end of the working session.

What did not run
----------------

The changed stage has not run on a closure result, nor to the end of a run, and no ``make signoff`` has run
since ``9decab5``, so the short and the hold miss are not shown cleared. They are not listed in
``signoff/pending``: they are to be cleared in the layout, and a row under which nothing fails would fail the
sign-off. The ECO with its trunk sessions has
still not run to its end here.
