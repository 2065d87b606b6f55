# Written by scripts/eco_frozen.py from build/caraway_ice/final.def and build/eco/caraway_ice/final.def (make eco-frozen).
# 395 cells added, 12 removed, 176 resized (25 of them
# moved too) and 3 moved; fill placed again.
[frozen]
start = "build/caraway_ice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the core guard's scrub enable registers and their cones, an AND gate on each SRAM write data bit and repair of the trees of the guards' outputs"
except = [
  # registers that the patch adds, new sinks of the clock tree
  "u_core_guard.g_srams.noscan_scrub_*",
  # removed: the scrub's old enable logic, buffers that repair took out, and write data buffers and inverters in whose place a gate stands
  "load_slew13227",
  "load_slew13324",
  "load_slew5012",
  "rebuffer1",
  "rebuffer1770",
  "rebuffer1797",
  "rebuffer2095",
  "rebuffer2158",
  "rebuffer2170",
  "rebuffer2194",
  "u_core_guard._086_",
  "u_core_guard._091_",
  # moved by legalisation around the new cells, most of them resized by repair on the guard outputs' trees
  "_3037_",
  "load_slew13277",
  "load_slew5055",
  "load_slew5068",
  "rebuffer1772",
  "rebuffer1775",
  "rebuffer1778",
  "rebuffer1793",
  "rebuffer2",
  "rebuffer2089",
  "rebuffer2097",
  "rebuffer2099",
  "rebuffer2101",
  "rebuffer2113",
  "rebuffer2134",
  "rebuffer2137",
  "rebuffer2146",
  "rebuffer2164",
  "rebuffer2173",
  "rebuffer2177",
  "rebuffer2198",
  "rebuffer2226",
  "rebuffer2248",
  "rebuffer2255",
  "rebuffer2303",
  "rebuffer2310",
  "rebuffer2316",
  "rebuffer2335",
]
