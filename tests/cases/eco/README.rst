=====================
Bad edits for the ECO
=====================

The ECO stage must stop when detailed routing leaves violations and when
a slack ends worse than before and below the ECO's margin. Each script
here is a hand edit that the stage sources through ``ECO_EDIT_TCL`` on the
current routed layout, so the cases follow the layout as it changes.
``make eco-bad`` runs both, and each passes only when the stage fails with
the message given below.

.. list-table::
   :header-rows: 1

   * - script
     - bad edit
     - the stage must say
   * - ``slow_path.tcl``
     - every cell of the worst setup path at SS turned RVT and marked
       dont_touch, so the repair cannot restore them
     - slack after the ECO is worse than before (setup at SS)
   * - ``pin_short.tcl``
     - the cell that drives the worst hold endpoint at FF turned to
       another threshold flavor, with a VSS strip on M1 over its output pin
     - detailed routing after the ECO left violations
