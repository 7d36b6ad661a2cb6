# ============================================================================
# analog_pair_narrow.tcl : avss dropped to a narrow Metal5 strap
# ============================================================================
# expect: ANALOG PAIR FAIL:.*drop
# avss leaves its PLL pin on a TopMetal1 stub, goes down one TopVia1 cut to a
# 0.5 um Metal5 strap and up one cut again near the edge. The cuts and the
# strap carry the whole 3 mA, which breaks the LEF's DC limits, and the
# 8 ohm of the two cuts breaks the 12 mV drop.
set die          {400 300}
set pll_location {100 30}

set pins {
  {avdd TopMetal1 197 0 203 10}
  {avss TopMetal1 237 0 243 8}
}
set straps {
  {avdd TopMetal1 197 0 203 34}
  {avss TopMetal1 237 24 243 34}
  {avss Metal5 239.75 5 240.25 27}
  {avss TopMetal1 237 0 243 8}
}
set vias {
  {avss TopVia1 240 26 1}
  {avss TopVia1 240 6 1}
}
