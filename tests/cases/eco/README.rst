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

The metal revision's stage (``flow/metal_eco.tcl``) reads a change list
instead, and ``make metal-eco-bad`` gives it two one-line lists on release
1.3's placed database, each of which it must refuse:

.. list-table::
   :header-rows: 1

   * - change list
     - bad line
     - the stage must say
   * - ``wrong_old_net.tsv``
     - a pin named with a net that it is not on
     - ``_073003_/B2 is on _030706_, not on _030698_``
   * - ``logic_output.tsv``
     - the output of a logic cell moved
     - ``_073002_/Y is an output of a cell that is neither a spare nor an
       IDCODE tie cell``

``base_layer_change.py`` writes copies of the final GDS with a gate shape
added or a cell moved by one site, which ``make mask-changes-bad`` must
see refused by the mask comparison as changes of the base layers.

