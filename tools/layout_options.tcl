# Options of the layout tool's own that the stage scripts pass on, by step.
# flow/common.tcl reads this file when LAYOUT_OPTIONS names it.
#   cts: the tree builder spends skew on timing unless -max_skew bounds it;
#        sign-off allows 30 ps between port registers on ASAP7, and 60 ps of
#        clock-pin slew at the typical corner.
set layout_tool_options [dict create \
  cts {-max_skew 20 -max_slew 50} \
  repair {} \
]
