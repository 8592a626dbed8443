.. ===========================================================================
.. dcw_bank-place-3.rst : placement gate on a corrupted copy of the bank
.. ===========================================================================

==========================================
dcw_bank place-3: placement gate, bad input
==========================================

``make ci-place`` takes the bank through placement, and the placement gate
then fails the run on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. On the bank of place-2
it passed with its six SRAMs. To see it fail, it was run once on a copy of
that placement with one fault of each kind planted:

- a tag SRAM moved 0.1 um east and 1.0 um north, off the grid that keeps its
  M4 pins on their tracks;
- the VDD pin of one NAND2 disconnected;
- the scan_out output delays left out of the SDC;
- a set_input_delay added on flush_request, a port that does not exist.

The gate reported seven failures and ended with an error, so make stops:

.. code-block:: text

   Placement gate of dcw_bank: 7 failures
     check_setup: Warning: There are 2 output ports missing set_output_delay.
     check_setup: Warning: There are 2 unconstrained endpoints.
     macro: u_tag_array.gen_way\[0\].u_sram.u_ram at (37.63 9.64) is off the placement grid
     supply: _12105_/VDD is not on a POWER net
     supply: net VDD fails check_power_grid
     supply: net VSS fails check_power_grid

The seventh line is the reader's warning on flush_request, which the log
excerpt in tools/logs/place_gate.txt gives in full. The moved SRAM also
left its supply pins off the M5 straps, which check_power_grid found on
both nets. check_placement passed on the moved SRAM, so the macro rule of
the gate is the one that caught the move.

The following table gives the gate's verdict on both inputs.

==============================  ==========  ==============
Input                           place-2     place-3 (copy)
==============================  ==========  ==============
Gate failures                   0           7
Constraint warnings             0           1
Unconstrained endpoints         0           2
Macros off the grid             0           1
Open supply pins                0           1
==============================  ==========  ==============

Only the gate was run on the copy. No later stage and no sign-off saw it.
