Derated insertion in the timing models
======================================

The timing models of release 2.0 gave each clock's insertion about 5% short
of flat timing with the block's derates (2.61 against 2.74 ns for the
latest ``core_clk`` register at slow), and ``make check-views`` judged that
insertion against flat timing with the derates turned off. The models now
carry the derates in their clock tree path tables, and every figure of the
check is judged against flat timing with the derates of the functional
constraints.

Cause
-----

The slow model was written three more times from the same database and
SPEF, from the model SDC without its ``set_timing_derate`` lines, with the
same factors given separately with ``-clock`` and ``-data``, and with 0.8
and 1.2 in place of 0.95 and 1.05. Against the released model, the first
value of every table changed as follows.

.. list-table::
   :header-rows: 1

   * - arcs
     - tables
     - without derates
     - ``-clock`` and ``-data``
     - 0.8 / 1.2
   * - setup and hold
     - 788
     - changed
     - unchanged
     - changed
   * - minimum pulse width and period
     - 15
     - changed
     - unchanged
     - changed
   * - clock to output, late and early
     - 928
     - unchanged
     - unchanged
     - unchanged
   * - ``max_clock_tree_path``, ``min_clock_tree_path``
     - 16
     - unchanged
     - unchanged
     - unchanged

The model writer thus carries the derates in its check arcs alone, and no
option of its command reaches the clock tree path tables. The clock-to-output
arcs are delay arcs, which the chip's timer derates, so they already matched
flat timing within 3 ps. The chip's timer does not derate the insertion
tables. With the derates of the handed-off SDC set to 1.0 the model's latest
``core_clk`` insertion at slow read 2.6061 ns, against 2.6070 ns with them.

Fix
---

The views flow now writes each raw model to ``build/views_run``, and a step
after it scales the model's clock tree path tables, the latest by the late
derate and the earliest by the early derate of the SDC that the model was
written from.
Both factors are read from that SDC's ``set_timing_derate`` lines, and the
step stops where it finds none, where cell and net delay differ, where a
line names objects or a transition, or where the model has no such table.
The scaled model is written to ``build/views`` with the factors in a
comment on its second line. Each corner's 16 tables were scaled, and no other line of
the models changed. The LEF, the SDCs and the reset report are byte for
byte those of the run before.

The check no longer turns the derates off for the insertion, and it gives
the largest difference per kind of arc at its end.

Results
-------

Insertion at the block's clock pins, in ns, earliest / latest.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flat, derated
     - model before
     - model after
   * - ``core_clk``
     - slow
     - 2.139 / 2.738
     - 2.252 / 2.607
     - 2.140 / 2.736
   * - ``rx_clk``
     - slow
     - 1.317 / 1.516
     - 1.387 / 1.444
     - 1.318 / 1.515
   * - ``out_clk``
     - slow
     - 0.940 / 1.057
     - 0.990 / 1.004
     - 0.941 / 1.054
   * - ``apb_clk``
     - slow
     - 0.669 / 0.763
     - 0.705 / 0.727
     - 0.670 / 0.763
   * - ``core_clk``
     - fast
     - 0.933 / 1.207
     - 0.982 / 1.150
     - 0.934 / 1.207
   * - ``rx_clk``
     - fast
     - 0.591 / 0.701
     - 0.623 / 0.668
     - 0.592 / 0.701
   * - ``out_clk``
     - fast
     - 0.461 / 0.525
     - 0.486 / 0.500
     - 0.462 / 0.524
   * - ``apb_clk``
     - fast
     - 0.290 / 0.335
     - 0.306 / 0.320
     - 0.291 / 0.335

Largest difference from derated flat timing over slow and fast, in ps.

.. list-table::
   :header-rows: 1

   * - kind of arc
     - before
     - after
   * - input setup
     - +8.9 (APB, slow)
     - +8.9 (APB, slow)
   * - input hold
     - -3.8 (``frame_trigger``, slow)
     - -3.8 (``frame_trigger``, slow)
   * - clock to output, late
     - -2.6 (event outputs, slow)
     - -2.6 (event outputs, slow)
   * - clock to output, early
     - +1.1 (APB, slow)
     - +1.1 (APB, slow)
   * - earliest insertion
     - +112.5 (``core_clk``, slow)
     - +1.3 (``rx_clk``, slow)
   * - latest insertion
     - -130.5 (``core_clk``, slow)
     - -2.7 (``out_clk``, slow)

The check on the new views printed::

   INFO largest insertion early                +0.0013 ns at slow rx_clk
   INFO largest insertion late                 -0.0027 ns at slow out_clk
   66 passed, 0 failed
   check views passed

Run
---

The views and the check ran on the released layout and sign-off's
parasitics of it::

   make views VIEWS_DB_DIR=RELEASE VIEWS_PARASITICS=RELEASE_SIGNOFF/parasitics
   make check-views VIEWS_PARASITICS=RELEASE_SIGNOFF/parasitics

with RELEASE the release 2.0 layout's folder and RELEASE_SIGNOFF its
sign-off run.

The views took 4 min 17 s and the check 2 min 51 s. The check was seen to
fail on the views written before the change, copied with their nominal
models to ``build/views_nominal``::

   make check-views VIEWS=build/views_nominal VIEWS_RUN=build/views_nominal_run \
     VIEWS_PARASITICS=RELEASE_SIGNOFF/parasitics

It failed 14 of the 16 insertion items (the two of ``apb_clk`` at fast lie
16 ps off) and ended with ``52 passed, 14 failed``. The scaling step was
seen to stop on an SDC without derates, on late derates of 1.05 on cells and
1.08 on nets, on a derate of one cell, on a derate of rising delays alone,
on derates of data paths alone, on a model without clock tree path tables
and on a model that it had already scaled.

Not checked
-----------

The typical model is scaled like the others, but only slow and fast are
compared with flat timing. No chip-level tree was built on the new models.
