Adder arcs in the timing models
===============================

``make check-views`` passed on the release 1.1 layout but had failed on
three trial layouts, each time on ``st_req_ready`` at SS, with the model
reading the port better than the block. This run finds the cause on one of
them and changes the hand-off so that its parasitics are sign-off's.

The failing layout is a trial build of commit 7eb579e with the flow's setup
margin at 35 ps (run record "Release 1.1"), taken at ``7_eco``. On a copy of
its database and views, ``make check-views`` gave::

  slow   setup  store       input      16  st_req_ready                   85.4        0.0       90.5       +5.2
  views_timing: largest difference through the models +5.16 ps (st_req_ready at slow), limit 2 ps, 1 ports over FAIL

Cause
-----

The block's worst path from ``st_req_ready`` ends at
``u_issue.store_credit`` (slack 85.38 ps). It passes two full adders: the
carry input of ``_057566_`` to its sum (126.9 ps), then the carry input of
``_057567_`` to its carry output CON (64.2 ps) and from CON to its sum SN
(33.7 ps). The kit's FAx1 and HAxp5 have Liberty arcs from the output pin
CON to the output pin SN, and the block's timing follows them.

The timing model writer leaves these arcs out. Written again with
``set_disable_timing -from CON -to SN`` on every adder, the SS view was the
same file byte for byte. The block timed with the arcs disabled reads
``store_credit`` at 93.98 ps, and its worst path from the port then ends at
``u_context.g_context[7].outstanding_q[4]`` with 90.54 ps, exactly the
model's figure. In the top, the model's setup arc (core_clk rise to
``st_req_ready`` rise) is looked up at a clock slew of 20.7 ps and a data
slew of 18.0 ps and gives 280.28 ps, against 285.40 ps for the block's path
seen from the pins (478.27 ps of data and 37.45 ps of setup, less 230.32 ps
of capture clock). OpenSTA (``sta`` 3.1.0), the timer that sign-off's
sessions run, warns about the arcs from an output pin while it reads the
library but times them: it gave 85.76 ps on ``store_credit`` for the same
database and SPEF. The model is therefore optimistic against sign-off too,
and the fault lies in the views, not in the check.

The release layout passed because no input's worst path there runs through
an adder's CON pin.

Fix
---

The session that writes each model now times every input with and without
the adders' CON to SN arcs, and moves each setup or hold check of an input
(rise and fall apart) by the slack that the arcs take from it. It stops if
an output's slack depends on them. On the trial layout the SS view moved the
setup checks of ``st_req_ready`` by 5.16 ps (rise) and 8.60 ps (fall) on the
flow's extraction, and by 8.06 and 9.43 ps on sign-off's. No hold check and
nothing in the FF view moved. On the release layout nothing moved.

Parasitics
----------

The hand-off SPEF is now sign-off's extraction of the delivered layout at
SS, TT and FF, copied from the run of ``make signoff`` when that run passed
its parasitics check on the same DEF, and otherwise from a run of the
parasitics check alone into ``build/signoff_layout/``. The Liberty views and
the view check read the same files. The ASAP7 rules give the three corners
the same values. The copy fails on a run that judged another DEF, on a run
without ``FF.spef`` and on a folder without a run::

  signoff_parasitics: the sign-off run in .../rel11_build/signoff/celestite_gsu judged another 7_eco.def FAIL
  signoff_parasitics: the sign-off run in .../bad_runs/no_ff has no FF.spef FAIL
  signoff_parasitics: no sign-off run in .../bad_runs/none FAIL

With the release run in ``build/signoff/`` beside the trial layout, ``make
spef`` found that it had judged another DEF, ran the parasitics check on the
trial layout (440 s) and copied its files. With the FF file removed and the
sign-off command made to refuse, ``make spef`` stopped with an error.

The change of parasitics does not hide the fault. On sign-off's extraction
of the trial layout, the model as written missed by more than on the flow's.

Results
-------

=====================  ============  ===========  ====================  ================  =======
Layout                 Parasitics    Model        ``st_req_ready``,     Largest           Verdict
                                                  block / model (ps)    difference (ps)
=====================  ============  ===========  ====================  ================  =======
trial, margin 35       flow's        as written   85.4 / 90.5           +5.16             FAIL
trial, margin 35       flow's        moved        85.4 / 85.4           -0.87             PASS
trial, margin 35       sign-off's    as written   90.6 / 98.7           +8.05             FAIL
trial, margin 35       sign-off's    moved        90.6 / 90.6           -0.86             PASS
release 1.1            flow's        as written   54.0 / 53.9           -0.84             PASS
release 1.1            sign-off's    moved        58.7 / 58.6           -0.84             PASS
=====================  ============  ===========  ====================  ================  =======

The sign-off extraction of the trial layout came from a run of the
parasitics check alone (506 s), and the release's from its release run. The
first release row is run 016's. In every run of ``make check-views`` above
the abstract with a moved pin and the SS view with a longer arc failed
(-30.06 to -30.08 ps).

Failed or unchecked
-------------------

- The other two failures of run 016 (+15.5 ps on commit c333dc4 and +4.9 ps
  on a trial of the spare cells) were not reproduced, since their layouts
  are gone. Their cause is assumed to be the same.
- The cost of the arcs is measured at zero slew on the ports, where the
  model is written, and added to the whole table. In the top the port's
  slew was 18 ps, and the moved checks agreed within 0.1 ps.
- ``make handoff`` and ``make signoff`` were not run as a whole. The tables
  of the integration notes are still those of the release build's views,
  which were written from the flow's extraction.
