# Written by scripts/eco_frozen.py from build/ice_lane/final.def and build/eco/ice_lane/final.def (make eco-frozen).
# 761 cells added, 531 removed, 231 resized (115 of them
# moved too) and 2 moved; fill placed again.
[frozen]
start = "build/ice_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the scrub enable registers and their cones, a gate on each SRAM write data bit (in the place of the bit's last buffer or inverter where that drives only the pin) and repair of the trees of the guard's outputs"
except = [
  # registers that the patch adds, new sinks of the clock tree
  "u_guard.g_srams.noscan_scrub_*",
  # removed: the scrub's old enable logic, buffers that repair took out, and write data buffers and inverters in whose place a gate stands
  "hold5079",
  "hold5082",
  "hold5099",
  "hold5101",
  "hold5103",
  "hold5104",
  "hold5105",
  "hold5106",
  "hold5108",
  "hold5109",
  "hold5110",
  "hold5111",
  "hold5112",
  "hold5113",
  "hold5114",
  "hold5115",
  "hold5116",
  "hold5465",
  "hold5467",
  "hold5472",
  "hold5475",
  "hold5478",
  "hold5480",
  "hold5482",
  "hold5484",
  "hold5486",
  "hold5488",
  "hold5490",
  "hold5492",
  "hold5494",
  "hold5496",
  "hold5498",
  "hold5500",
  "hold5502",
  "hold5504",
  "hold5506",
  "hold5508",
  "hold5510",
  "hold5512",
  "hold5514",
  "hold5516",
  "hold5518",
  "hold5520",
  "hold5522",
  "hold5525",
  "hold5527",
  "hold5529",
  "hold5530",
  "hold5531",
  "hold5533",
  "hold5534",
  "hold5536",
  "hold5539",
  "hold5540",
  "hold5541",
  "hold5543",
  "hold5545",
  "hold5547",
  "hold5550",
  "hold5552",
  "hold5553",
  "hold5554",
  "hold5556",
  "hold5558",
  "hold5560",
  "hold5561",
  "hold5563",
  "hold5564",
  "hold5566",
  "hold5567",
  "hold5569",
  "hold5570",
  "hold5571",
  "hold5572",
  "hold5573",
  "hold5574",
  "hold5576",
  "hold5578",
  "hold5579",
  "hold5580",
  "hold5581",
  "hold5582",
  "hold5583",
  "hold5584",
  "hold5585",
  "hold5586",
  "hold5587",
  "hold5588",
  "hold5589",
  "hold5590",
  "hold5591",
  "hold5592",
  "hold5593",
  "hold5595",
  "hold5596",
  "hold5597",
  "hold5599",
  "hold5600",
  "hold5601",
  "hold5602",
  "hold5603",
  "hold6043",
  "hold6045",
  "hold6047",
  "hold6049",
  "hold6067",
  "hold6071",
  "hold6075",
  "hold6077",
  "hold7299",
  "hold7521",
  "hold7524",
  "hold7527",
  "hold7529",
  "hold7530",
  "hold7531",
  "hold7532",
  "hold7911",
  "hold8476",
  "hold8483",
  "hold8494",
  "hold8523",
  "hold8534",
  "rebuffer1086",
  "rebuffer1087",
  "rebuffer1088",
  "rebuffer1089",
  "rebuffer1090",
  "rebuffer1092",
  "rebuffer1093",
  "rebuffer1094",
  "rebuffer1095",
  "rebuffer1098",
  "rebuffer1100",
  "rebuffer1104",
  "rebuffer1105",
  "rebuffer1106",
  "rebuffer1107",
  "rebuffer1109",
  "rebuffer1110",
  "rebuffer1126",
  "rebuffer1131",
  "rebuffer1142",
  "rebuffer1148",
  "rebuffer1149",
  "rebuffer1152",
  "rebuffer1160",
  "rebuffer1161",
  "rebuffer1167",
  "rebuffer1169",
  "rebuffer1172",
  "rebuffer1214",
  "rebuffer1215",
  "rebuffer1216",
  "rebuffer1217",
  "rebuffer1218",
  "rebuffer1219",
  "rebuffer1220",
  "rebuffer1221",
  "rebuffer1222",
  "rebuffer1223",
  "rebuffer1224",
  "rebuffer1226",
  "rebuffer1227",
  "rebuffer1228",
  "rebuffer1229",
  "rebuffer1231",
  "rebuffer1232",
  "rebuffer1233",
  "rebuffer1234",
  "rebuffer1235",
  "rebuffer1236",
  "rebuffer1238",
  "rebuffer1240",
  "rebuffer1241",
  "rebuffer1242",
  "rebuffer1243",
  "rebuffer1244",
  "rebuffer1247",
  "rebuffer1248",
  "rebuffer1249",
  "rebuffer1250",
  "rebuffer1254",
  "rebuffer1255",
  "rebuffer1256",
  "rebuffer1257",
  "rebuffer1258",
  "rebuffer1259",
  "rebuffer1266",
  "rebuffer1284",
  "rebuffer1290",
  "rebuffer1291",
  "rebuffer1296",
  "rebuffer1298",
  "rebuffer1300",
  "rebuffer1304",
  "rebuffer1306",
  "rebuffer1309",
  "rebuffer1311",
  "rebuffer1312",
  "rebuffer1313",
  "rebuffer1314",
  "rebuffer1315",
  "rebuffer1317",
  "rebuffer1318",
  "rebuffer1319",
  "rebuffer1320",
  "rebuffer1321",
  "rebuffer1322",
  "rebuffer1323",
  "rebuffer1324",
  "rebuffer1337",
  "rebuffer1340",
  "rebuffer1341",
  "rebuffer1342",
  "rebuffer1344",
  "rebuffer1345",
  "rebuffer1346",
  "rebuffer1347",
  "rebuffer1348",
  "rebuffer1349",
  "rebuffer1350",
  "rebuffer1351",
  "rebuffer1352",
  "rebuffer1353",
  "rebuffer1355",
  "rebuffer1357",
  "rebuffer1361",
  "rebuffer1362",
  "rebuffer1363",
  "rebuffer1364",
  "rebuffer1366",
  "rebuffer1367",
  "rebuffer1368",
  "rebuffer1369",
  "rebuffer1370",
  "rebuffer1373",
  "rebuffer1375",
  "rebuffer1376",
  "rebuffer1380",
  "rebuffer1381",
  "rebuffer1388",
  "rebuffer1391",
  "rebuffer1393",
  "rebuffer1394",
  "rebuffer1395",
  "rebuffer1396",
  "rebuffer1397",
  "rebuffer1400",
  "rebuffer1401",
  "rebuffer1402",
  "rebuffer1404",
  "rebuffer1405",
  "rebuffer1407",
  "rebuffer1408",
  "rebuffer1409",
  "rebuffer1410",
  "rebuffer1411",
  "rebuffer1412",
  "rebuffer1413",
  "rebuffer1414",
  "rebuffer1415",
  "rebuffer1417",
  "rebuffer1419",
  "rebuffer1420",
  "rebuffer1422",
  "rebuffer1430",
  "rebuffer1431",
  "rebuffer1432",
  "rebuffer1434",
  "rebuffer1435",
  "rebuffer1436",
  "rebuffer1437",
  "rebuffer1438",
  "rebuffer1439",
  "rebuffer1441",
  "rebuffer1442",
  "rebuffer1443",
  "rebuffer1444",
  "rebuffer1445",
  "rebuffer1446",
  "rebuffer1447",
  "rebuffer1450",
  "rebuffer1456",
  "rebuffer1457",
  "rebuffer1458",
  "rebuffer1460",
  "rebuffer1462",
  "rebuffer1463",
  "rebuffer1464",
  "rebuffer1466",
  "rebuffer1469",
  "rebuffer1470",
  "rebuffer1471",
  "rebuffer1472",
  "rebuffer1476",
  "rebuffer1479",
  "rebuffer1480",
  "rebuffer1483",
  "rebuffer1484",
  "rebuffer1485",
  "rebuffer1490",
  "rebuffer1499",
  "rebuffer1501",
  "rebuffer1506",
  "rebuffer1514",
  "rebuffer1516",
  "rebuffer1875",
  "rebuffer1923",
  "rebuffer2071",
  "rebuffer2105",
  "rebuffer2470",
  "rebuffer2473",
  "rebuffer2474",
  "rebuffer2481",
  "rebuffer2486",
  "rebuffer2487",
  "rebuffer2488",
  "rebuffer2492",
  "rebuffer2495",
  "rebuffer2496",
  "rebuffer2500",
  "rebuffer2859",
  "rebuffer2864",
  "rebuffer2868",
  "rebuffer2871",
  "rebuffer2877",
  "rebuffer2879",
  "rebuffer2885",
  "rebuffer2892",
  "rebuffer2893",
  "rebuffer2896",
  "rebuffer2910",
  "rebuffer2912",
  "rebuffer2914",
  "rebuffer2916",
  "rebuffer2918",
  "rebuffer2920",
  "rebuffer2922",
  "rebuffer2924",
  "rebuffer2926",
  "rebuffer2928",
  "rebuffer2930",
  "rebuffer2932",
  "rebuffer2934",
  "rebuffer2936",
  "rebuffer2937",
  "rebuffer2940",
  "rebuffer2942",
  "rebuffer2943",
  "rebuffer2946",
  "rebuffer2948",
  "rebuffer2950",
  "rebuffer3003",
  "rebuffer3004",
  "rebuffer3005",
  "rebuffer3007",
  "rebuffer3210",
  "rebuffer3212",
  "rebuffer3214",
  "rebuffer3216",
  "rebuffer3218",
  "rebuffer3220",
  "rebuffer3222",
  "rebuffer3224",
  "rebuffer3233",
  "rebuffer3238",
  "rebuffer3239",
  "rebuffer3240",
  "rebuffer3242",
  "rebuffer3244",
  "rebuffer3248",
  "rebuffer3249",
  "rebuffer3252",
  "rebuffer3254",
  "rebuffer3256",
  "rebuffer3260",
  "rebuffer3265",
  "rebuffer3266",
  "rebuffer3267",
  "rebuffer3268",
  "rebuffer3269",
  "rebuffer3271",
  "rebuffer3515",
  "rebuffer3517",
  "rebuffer3519",
  "rebuffer3521",
  "rebuffer3523",
  "rebuffer3526",
  "rebuffer3527",
  "rebuffer3528",
  "rebuffer3529",
  "rebuffer3530",
  "rebuffer3531",
  "rebuffer3532",
  "rebuffer3581",
  "rebuffer3582",
  "rebuffer4239",
  "rebuffer4247",
  "rebuffer4255",
  "u_guard._084_",
  "u_guard._085_",
  "u_guard._086_",
  "u_guard._088_",
  "u_guard._095_",
  "u_key_store.u_sram._153_",
  "u_key_store.u_sram._154_",
  "u_key_store.u_sram._155_",
  "u_key_store.u_sram._156_",
  "u_key_store.u_sram._157_",
  "u_key_store.u_sram._158_",
  "u_key_store.u_sram._159_",
  "u_key_store.u_sram._160_",
  "u_key_store.u_sram._161_",
  "u_key_store.u_sram._162_",
  "u_key_store.u_sram._163_",
  "u_key_store.u_sram._164_",
  "u_key_store.u_sram._165_",
  "u_key_store.u_sram._166_",
  "u_key_store.u_sram._167_",
  "u_key_store.u_sram._168_",
  "u_key_store.u_sram._169_",
  "u_key_store.u_sram._170_",
  "u_key_store.u_sram._171_",
  "u_key_store.u_sram._172_",
  "u_key_store.u_sram._173_",
  "u_key_store.u_sram._174_",
  "u_key_store.u_sram._175_",
  "u_key_store.u_sram._176_",
  "u_key_store.u_sram._177_",
  "u_key_store.u_sram._178_",
  "u_key_store.u_sram._179_",
  "u_key_store.u_sram._180_",
  "u_key_store.u_sram._181_",
  "u_key_store.u_sram._182_",
  "u_key_store.u_sram._183_",
  "u_key_store.u_sram._184_",
  "u_key_store.u_sram._185_",
  "u_key_store.u_sram._186_",
  "u_key_store.u_sram._187_",
  "u_key_store.u_sram._188_",
  "u_key_store.u_sram._189_",
  "u_key_store.u_sram._190_",
  "u_key_store.u_sram._191_",
  "u_key_store.u_sram._192_",
  "u_key_store.u_sram._193_",
  "u_key_store.u_sram._194_",
  "u_key_store.u_sram._195_",
  "u_key_store.u_sram._196_",
  "u_key_store.u_sram._197_",
  "u_key_store.u_sram._198_",
  "u_key_store.u_sram._199_",
  "u_key_store.u_sram._200_",
  "u_key_store.u_sram._201_",
  "u_key_store.u_sram._202_",
  "u_key_store.u_sram._203_",
  "u_key_store.u_sram._204_",
  "u_key_store.u_sram._205_",
  "u_key_store.u_sram._206_",
  "u_key_store.u_sram._207_",
  "u_key_store.u_sram._208_",
  "u_key_store.u_sram._209_",
  "u_key_store.u_sram._210_",
  "u_key_store.u_sram._211_",
  "u_key_store.u_sram._212_",
  "u_key_store.u_sram._213_",
  "u_key_store.u_sram._214_",
  "u_key_store.u_sram._215_",
  "u_key_store.u_sram._216_",
  "u_key_store.u_sram._217_",
  "u_key_store.u_sram._218_",
  "u_key_store.u_sram._219_",
  "u_key_store.u_sram._220_",
  "u_key_store.u_sram._221_",
  "u_key_store.u_sram._222_",
  "u_key_store.u_sram._223_",
  "u_key_store.u_sram._224_",
  "u_key_store.u_sram._225_",
  "u_key_store.u_sram._226_",
  "u_key_store.u_sram._227_",
  "u_key_store.u_sram._228_",
  "u_key_store.u_sram._229_",
  "u_key_store.u_sram._230_",
  "u_key_store.u_sram._231_",
  "u_key_store.u_sram._232_",
  "u_key_store.u_sram._233_",
  "u_key_store.u_sram._234_",
  "u_key_store.u_sram._235_",
  "u_key_store.u_sram._236_",
  "u_key_store.u_sram._237_",
  "u_key_store.u_sram._238_",
  "u_key_store.u_sram._239_",
  "u_key_store.u_sram._240_",
  "u_key_store.u_sram._241_",
  "u_key_store.u_sram._242_",
  "u_key_store.u_sram._243_",
  "u_key_store.u_sram._244_",
  "u_key_store.u_sram._245_",
  "u_key_store.u_sram._246_",
  "u_key_store.u_sram._247_",
  "u_key_store.u_sram._248_",
  "u_key_store.u_sram._249_",
  "u_key_store.u_sram._250_",
  "u_key_store.u_sram._251_",
  "u_key_store.u_sram._252_",
  "u_key_store.u_sram._253_",
  "u_key_store.u_sram._254_",
  "u_key_store.u_sram._255_",
  "u_key_store.u_sram._256_",
  "u_key_store.u_sram._257_",
  "u_key_store.u_sram._258_",
  "u_key_store.u_sram._259_",
  "u_key_store.u_sram._260_",
  "u_key_store.u_sram._262_",
  "u_key_store.u_sram._263_",
  "u_key_store.u_sram._264_",
  "u_key_store.u_sram._265_",
  "u_key_store.u_sram._267_",
  "u_key_store.u_sram._268_",
  "u_key_store.u_sram._269_",
  "u_key_store.u_sram._270_",
  "u_key_store.u_sram._271_",
  "u_key_store.u_sram._272_",
  "u_key_store.u_sram._273_",
  "u_key_store.u_sram._274_",
  "u_key_store.u_sram._275_",
  "u_key_store.u_sram._276_",
  "u_key_store.u_sram._277_",
  "u_key_store.u_sram._278_",
  "u_key_store.u_sram._279_",
  "u_key_store.u_sram._280_",
  # moved by legalisation around the new cells, most of them resized by repair on the guard outputs' trees
  "load_slew4055",
  "load_slew4058",
  "rebuffer1711",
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
  "rebuffer1797",
  "rebuffer1803",
  "rebuffer1813",
  "rebuffer1820",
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
  "rebuffer1932",
  "rebuffer1935",
  "rebuffer1936",
  "rebuffer1939",
  "rebuffer1943",
  "rebuffer1945",
  "rebuffer1947",
  "rebuffer1954",
  "rebuffer1956",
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
  "rebuffer2051",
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
  "rebuffer2160",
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
