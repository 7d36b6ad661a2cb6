# ============================================================================
# analog_pair_planned.tcl : the planned TopMetal1 straps of the analog pair
# ============================================================================
# expect: ANALOG PAIR PASS
# Each PLL pin (6 um wide on TopMetal1) gets a strap of its own width down
# across the 30 um keep-out to the south edge, whose last 10 um are the pin.
set die          {400 300}
set pll_location {100 30}

set pins {
  {avdd TopMetal1 197 0 203 10}
  {avss TopMetal1 237 0 243 10}
}
set straps {
  {avdd TopMetal1 197 0 203 34}
  {avss TopMetal1 237 0 243 34}
}
set vias {}
