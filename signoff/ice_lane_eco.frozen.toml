# Written by scripts/eco_frozen.py from build/ice_lane/final.def and build/eco/ice_lane/final.def (make eco-frozen).
# 706 cells added, 10 removed, 227 resized (110 of them
# moved too) and 4 moved; fill placed again.
[frozen]
start = "build/ice_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the scrub enable registers and their cones, an AND gate on each SRAM write data bit and repair of the trees of the guard's outputs"
except = [
  # registers that the patch adds, new sinks of the clock tree
  "u_guard.g_srams.noscan_scrub_*",
  # removed: the scrub's old enable logic and buffers that repair took out
  "rebuffer1820",
  "rebuffer1875",
  "rebuffer2051",
  "rebuffer2071",
  "rebuffer2105",
  "u_guard._084_",
  "u_guard._085_",
  "u_guard._086_",
  "u_guard._088_",
  "u_guard._095_",
  # moved by legalisation around the new cells, most of them resized by repair on the guard outputs' trees
  "load_slew4055",
  "load_slew4058",
  "rebuffer1711",
  "rebuffer1723",
  "rebuffer1727",
  "rebuffer1731",
  "rebuffer1736",
  "rebuffer1738",
  "rebuffer1746",
  "rebuffer1756",
  "rebuffer1766",
  "rebuffer1772",
  "rebuffer1776",
  "rebuffer1777",
  "rebuffer1781",
  "rebuffer1785",
  "rebuffer1789",
  "rebuffer1803",
  "rebuffer1813",
  "rebuffer1824",
  "rebuffer1825",
  "rebuffer1829",
  "rebuffer1832",
  "rebuffer1835",
  "rebuffer1844",
  "rebuffer1845",
  "rebuffer1847",
  "rebuffer1848",
  "rebuffer1851",
  "rebuffer1853",
  "rebuffer1863",
  "rebuffer1864",
  "rebuffer1865",
  "rebuffer1867",
  "rebuffer1873",
  "rebuffer1878",
  "rebuffer1883",
  "rebuffer1888",
  "rebuffer1901",
  "rebuffer1909",
  "rebuffer1912",
  "rebuffer1915",
  "rebuffer1916",
  "rebuffer1920",
  "rebuffer1923",
  "rebuffer1932",
  "rebuffer1935",
  "rebuffer1936",
  "rebuffer1939",
  "rebuffer1943",
  "rebuffer1945",
  "rebuffer1948",
  "rebuffer1954",
  "rebuffer1970",
  "rebuffer1974",
  "rebuffer1975",
  "rebuffer1977",
  "rebuffer1979",
  "rebuffer1980",
  "rebuffer1984",
  "rebuffer1988",
  "rebuffer1992",
  "rebuffer1997",
  "rebuffer1998",
  "rebuffer2000",
  "rebuffer2001",
  "rebuffer2010",
  "rebuffer2011",
  "rebuffer2012",
  "rebuffer2019",
  "rebuffer2020",
  "rebuffer2021",
  "rebuffer2024",
  "rebuffer2026",
  "rebuffer2036",
  "rebuffer2054",
  "rebuffer2058",
  "rebuffer2059",
  "rebuffer2065",
  "rebuffer2082",
  "rebuffer2087",
  "rebuffer2099",
  "rebuffer2101",
  "rebuffer2103",
  "rebuffer2107",
  "rebuffer2110",
  "rebuffer2120",
  "rebuffer2123",
  "rebuffer2126",
  "rebuffer2130",
  "rebuffer2139",
  "rebuffer2140",
  "rebuffer2141",
  "rebuffer2148",
  "rebuffer2150",
  "rebuffer2152",
  "rebuffer2153",
  "rebuffer2158",
  "rebuffer2175",
  "rebuffer2177",
  "rebuffer2179",
  "rebuffer2185",
  "rebuffer2191",
  "rebuffer2192",
  "rebuffer2196",
  "rebuffer2197",
  "rebuffer2198",
  "rebuffer2202",
  "rebuffer2206",
  "rebuffer2211",
  "rebuffer2212",
  "rebuffer2426",
  "rebuffer4594",
  "rebuffer4610",
]
