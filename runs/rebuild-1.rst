.. ===========================================================================
.. rebuild-1.rst : 1.0 GHz layouts rebuilt beside the speed grade
.. ===========================================================================

==============================================================
rebuild-1: the 1.0 GHz levels after the speed grade's changes
==============================================================

The speed grade changed scripts that the 1.0 GHz levels share: the name of
the synthesized netlist, the constraint file that the layout flow reads (by
the level's nickname), the strap pitch setting of the partition grid, the
S8 allocation search, a hook for tree moves in the top's tree stage, the
partition route repair's setup margin and the top's make rules. At commit
b2dd516 the 1.0 GHz levels were rebuilt from synthesis in the checkout at 8
threads (make final-dcw_bank final-dcw_walker gds-dcw_top, then eco-layout,
eco-views, gds-dcw_top_eco, meco-layout, meco-views and gds-dcw_top_meco)
and compared with the build of release 1.2's clean make signoff (run record
signoff clean-7) by cmp.

===================================== ===========
File                                  Result
===================================== ===========
dcw_bank synthesized netlist          equal
dcw_bank final timing report and DEF  equal
dcw_bank SS view                      equal
dcw_walker final timing report, DEF   equal
dcw_top final timing report, DEF      equal
ECO bank final timing report, DEF     equal
ECO bank SS view                      equal
metal ECO bank timing report, DEF     equal
ECO top and metal ECO top DEF         equal
===================================== ===========

The sign-off command was not run again on these levels in this checkout.
The GDS files were not compared.
