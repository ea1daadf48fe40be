# Written by eco/revision_b.tcl: revision B's frozen table, with the start cells that it moves
[frozen]
start = "build/flow/6_final.odb"
keep = ["logic", "clock_tree", "outline", "placement"]
reason = "group 0's port cells move to their pins in the north third, and repair moves a few cells that it resizes"
except = [
  "_57574_",
  "_57729_",
  "_57738_",
  "_57949_",
  "_64814_",
  "_78957_",
  "_78958_",
  "_79142_",
  "_80215_",
  "_80216_",
  "_80217_",
  "_80226_",
  "_80227_",
  "_80277_",
  "_80278_",
  "_80293_",
  "_80294_",
  "_80345_",
  "_80346_",
  "_80372_",
  "_80373_",
  "_80392_",
  "_80394_",
  "_80395_",
  "_80416_",
  "_80423_",
  "_80425_",
  "_80427_",
  "_80428_",
  "_80431_",
  "_80436_",
  "_80440_",
  "_80446_",
  "_91183_",
  "_91323_",
  "_91547_",
  "input2501",
  "output2678",
  "output2680",
  "output2683",
  "output2684",
  "output2685",
  "output2692",
  "output2693",
  "output2694",
  "output2695",
  "output2696",
  "output2697",
  "output2698",
  "output2699",
  "output2700",
  "output2701",
  "output2702",
  "output2703",
  "output2704",
  "output2705",
  "output2706",
  "output2707",
  "output2708",
  "output2709",
  "output2710",
  "output2711",
  "output2712",
  "output2713",
  "output2714",
  "output2715",
  "output2716",
  "output2717",
  "output2718",
  "output2719",
  "output2720",
  "output2721",
  "output2722",
  "output2723",
  "output2724",
  "output2725",
  "output2726",
  "output2727",
  "output2728",
  "output2729",
  "output2730",
  "output2731",
  "output2732",
  "output2733",
  "output2734",
  "output2735",
  "output2736",
  "output2737",
  "output2738",
  "output2739",
  "output2740",
  "output2741",
  "output2742",
  "output2743",
  "output2744",
  "output2745",
  "output2746",
  "output2747",
  "output2748",
  "output2749",
  "output2750",
  "output2751",
  "output2752",
  "output2753",
  "output2754",
  "output2755",
  "output2756",
  "output2757",
  "output2758",
  "output2759",
  "output2760",
  "output2761",
  "output2762",
  "output2763",
  "output2764",
  "output2765",
  "output2766",
  "output2767",
  "output2768",
  "output2769",
  "output2770",
  "output2771",
  "output2772",
  "output2773",
  "output2774",
  "output2775",
  "output2776",
  "output2777",
  "output2778",
  "output2779",
  "output2780",
  "output2781",
  "output2782",
  "output2783",
  "output2784",
  "output2785",
  "output2786",
  "output2787",
  "output2788",
  "output2789",
  "output2790",
  "output2791",
  "output2792",
  "output2793",
  "output2794",
  "output2795",
  "output2796",
  "output2797",
  "output2798",
  "output2799",
  "output2800",
  "output2801",
  "output2802",
  "output2803",
  "output2804",
  "output2805",
  "output2806",
  "output2807",
  "output2808",
  "output2809",
  "output2810",
  "output2811",
  "output2812",
  "output2813",
  "output2814",
  "output2815",
  "output2816",
  "output2817",
  "output2818",
  "output2819",
  "output2820",
  "output2821",
  "output2822",
  "output2823",
  "output2824",
  "output2825",
  "output2826",
  "wire3399",
  "wire3400",
  "wire3401",
  "fanout3709",
  "fanout3710",
  "fanout3711",
  "fanout3712",
  "fanout3716",
  "fanout3717",
  "fanout3718",
  "fanout3719",
  "fanout3721",
  "fanout3722",
  "fanout3723",
  "fanout3724",
  "rebuffer5585",
  "fanout4308",
  "fanout4310",
  "fanout4314",
  "fanout4315",
  "fanout4612",
  "fanout4921",
  "hold5761",
  "hold5765",
  "hold5781",
  "hold5787",
  "hold5789",
  "hold5792",
  "hold5796",
  "hold5798",
  "hold5806",
  "hold5810",
  "hold5818",
  "hold5820",
  "hold5826",
  "hold5830",
  "hold5834",
  "hold5852",
  "hold5857",
  "hold5861",
  "hold5867",
  "hold5869",
  "hold5871",
  "hold5873",
  "hold5875",
  "hold5879",
  "hold5881",
  "hold5887",
  "hold5889",
  "hold5891",
  "hold5895",
  "hold5897",
  "hold5899",
  "hold5907",
  "hold5909",
  "hold5911",
  "hold5915",
  "hold5917",
  "hold5925",
  "hold5927",
  "hold5933",
  "hold5941",
  "hold5943",
  "hold5945",
  "hold5962",
  "hold5970",
  "hold5972",
  "hold5974",
  "hold5980",
  "hold5982",
  "hold5984",
  "hold5986",
  "hold5988",
  "hold5990",
  "hold5992",
  "hold5994",
  "hold6000",
  "hold6004",
  "hold6012",
  "hold6014",
  "hold6035",
  "hold6041",
  "hold6046",
  "hold6053",
  "hold6055",
  "hold6057",
  "hold6059",
  "hold6061",
  "hold6071",
  "hold6075",
  "hold6085",
  "hold6089",
  "hold6090",
  "hold6098",
  "hold6099",
  "hold6101",
  "hold6103",
  "hold6109",
  "hold6113",
  "hold6123",
  "hold6128",
  "hold6129",
  "hold6131",
  "hold6137",
  "hold6149",
  "hold6151",
  "hold6154",
  "hold6155",
  "hold6158",
  "hold6160",
  "hold6162",
  "hold6167",
  "hold6168",
  "hold6170",
  "hold6184",
  "hold6190",
  "hold6192",
  "hold6197",
  "hold6199",
  "hold6202",
  "hold6206",
  "hold6207",
  "hold6209",
  "hold6211",
  "hold6212",
  "hold6213",
  "hold6216",
  "hold6218",
  "hold6222",
  "hold6224",
  "hold6226",
  "hold6227",
  "hold6234",
  "hold6237",
  "hold6241",
  "hold6245",
  "hold6246",
  "hold6253",
  "hold6255",
  "hold6259",
  "hold6263",
  "hold6269",
  "hold6274",
  "hold6277",
  "hold6278",
  "hold6279",
  "hold6280",
  "hold6284",
  "hold6288",
  "hold6294",
  "hold6298",
  "hold6299",
  "hold6304",
  "hold6308",
  "hold6311",
  "hold6314",
  "hold6319",
  "hold6320",
  "hold6321",
  "hold6331",
  "hold6337",
  "hold6338",
  "hold6340",
  "hold6357",
  "hold6359",
  "hold6361",
  "hold6363",
  "hold6366",
  "hold6369",
  "hold6370",
  "hold6372",
  "hold6373",
  "hold6379",
  "hold6382",
  "hold6383",
  "hold6390",
  "hold6392",
  "hold6395",
  "hold6397",
  "hold6400",
  "hold6405",
  "hold6411",
  "hold6413",
  "hold6420",
  "hold6421",
  "hold6424",
  "hold6425",
  "hold6445",
  "hold6447",
  "hold6448",
  "hold6449",
  "hold6452",
  "hold6455",
  "hold6458",
  "hold6462",
  "hold6466",
  "hold6470",
  "hold6477",
  "hold6482",
  "hold6493",
  "hold6494",
  "hold6497",
  "hold6498",
  "hold6501",
  "hold6512",
  "hold6513",
  "hold6518",
  "hold6519",
  "hold6525",
  "hold6526",
  "hold6531",
  "hold6534",
  "hold6535",
  "hold6536",
  "hold6542",
  "hold6543",
  "hold6544",
  "hold6550",
  "hold6554",
  "hold6555",
  "hold6556",
  "hold6559",
  "hold6560",
  "hold6573",
  "hold6575",
  "hold6580",
  "hold6581",
  "hold6582",
  "hold6587",
  "hold6590",
  "hold6591",
  "hold6596",
  "hold6602",
  "hold6603",
  "hold6604",
  "hold6605",
  "hold6607",
  "hold6609",
  "hold6610",
  "hold6616",
  "hold6617",
  "hold6622",
  "hold6625",
  "hold6628",
  "hold6634",
  "hold6637",
  "hold6642",
  "hold6644",
  "hold6645",
  "hold6650",
  "hold6652",
  "hold6653",
  "hold6667",
  "hold6670",
  "hold6682",
  "hold6684",
  "hold6686",
  "hold6689",
  "hold6690",
  "hold6692",
  "hold6705",
  "hold6709",
  "hold6718",
  "hold6722",
  "hold6725",
  "hold6730",
  "hold6731",
  "hold6732",
  "hold6733",
  "hold6736",
  "hold6739",
  "hold6741",
  "hold6746",
  "hold6751",
  "hold6752",
  "hold6753",
  "hold6758",
  "hold6759",
  "hold6765",
  "hold6779",
  "hold6786",
  "hold6788",
  "hold6796",
  "hold6802",
  "hold6808",
  "hold6815",
  "hold6823",
  "hold6840",
  "hold6860",
  "hold6861",
  "hold6862",
  "hold6869",
  "hold6873",
  "hold6875",
  "hold6889",
  "hold6890",
  "hold6892",
  "hold6893",
  "hold6900",
  "hold6901",
  "hold6908",
  "hold6909",
  "hold6915",
  "hold6921",
  "hold6934",
  "hold6938",
  "hold6944",
  "hold6954",
  "hold6960",
  "hold6973",
  "hold6981",
  "hold6993",
  "hold6995",
  "hold6998",
  "hold7001",
  "hold7002",
  "hold7009",
  "hold7032",
  "hold7042",
  "hold7048",
  "hold7049",
  "hold7050",
  "hold7051",
  "hold7052",
  "hold7056",
  "hold7057",
  "hold7058",
  "hold7080",
  "hold7081",
  "hold7090",
  "hold7095",
  "hold7099",
  "hold7100",
  "hold7104",
  "hold7114",
  "hold7120",
  "hold7126",
  "hold7127",
  "hold7134",
  "hold7148",
  "hold7160",
  "hold7180",
  "hold7195",
  "hold7196",
  "hold7201",
  "hold7210",
  "hold7211",
  "hold7215",
  "hold7217",
  "hold7219",
  "hold7232",
  "hold7235",
  "hold7238",
  "hold7241",
  "hold7299",
  "hold7301",
  "hold7305",
  "hold7315",
  "hold7331",
  "hold7332",
  "hold7337",
  "hold7338",
  "hold7359",
  "hold7362",
  "hold7364",
  "hold7368",
  "hold7375",
  "hold7383",
  "hold7387",
  "hold7391",
  "hold7395",
  "hold7397",
  "hold7399",
  "hold7417",
  "hold7426",
  "hold7431",
  "hold7435",
  "hold7436",
  "hold7447",
  "hold7449",
  "hold7450",
  "hold7459",
  "hold7460",
  "hold7461",
  "hold7465",
  "hold7469",
  "hold7473",
  "hold7481",
  "hold7489",
  "hold7492",
  "hold7516",
  "hold7518",
  "hold7547",
  "hold7550",
  "hold7556",
  "hold7557",
  "hold7568",
  "hold7572",
  "hold7584",
  "hold7599",
  "hold7626",
  "hold7638",
  "hold7650",
  "hold7652",
  "hold7675",
  "hold7685",
  "hold7689",
  "hold7694",
  "hold7702",
  "hold7711",
  "hold7712",
  "hold7716",
  "hold7719",
  "hold7727",
  "hold7731",
  "hold7736",
  "hold7738",
  "hold7742",
  "hold7745",
  "hold7751",
  "hold7760",
  "hold7765",
  "hold7787",
  "hold7789",
  "hold7790",
  "hold7798",
  "hold7800",
  "hold7806",
  "hold7813",
  "hold7833",
  "hold7839",
  "hold7841",
  "hold7845",
  "hold7848",
  "hold7852",
  "hold7853",
  "hold7857",
  "hold7884",
  "hold7896",
  "hold7908",
  "hold7916",
  "hold7924",
  "hold7935",
  "hold7950",
  "hold7955",
  "hold7956",
  "hold7958",
  "hold7963",
  "hold7965",
  "hold7967",
  "hold8011",
  "hold8014",
  "hold8021",
  "hold8028",
  "hold8042",
  "hold8048",
  "hold8053",
  "hold8059",
  "hold8062",
  "hold8067",
  "hold8073",
  "hold8112",
  "hold8123",
  "hold8124",
  "hold8139",
  "hold8154",
  "hold8176",
  "hold8180",
  "hold8191",
  "hold8194",
  "hold8220",
  "hold8224",
  "hold8230",
  "hold8245",
  "hold8256",
  "hold8263",
  "hold8266",
  "hold8272",
  "hold8295",
  "hold8313",
  "hold8325",
  "hold8332",
  "hold8362",
  "hold8367",
  "hold8369",
  "hold8372",
  "hold8399",
  "hold8411",
  "hold8412",
  "hold8413",
  "hold8452",
  "hold8459",
  "hold8460",
  "hold8462",
  "hold8474",
  "hold8487",
  "hold8494",
  "hold8500",
  "hold8503",
  "hold8506",
  "hold8524",
  "hold8534",
  "hold8535",
  "hold8551",
  "hold8588",
  "hold8602",
  "hold8645",
  "hold8664",
  "hold8683",
  "hold8704",
  "hold8734",
  "hold8769",
  "hold8776",
  "hold8864",
  "hold8893",
  "hold8942",
  "hold9015",
  "hold9142",
  "hold9161",
  "hold9206",
  "hold9224",
  "hold9245",
  "hold9321",
  "hold9339",
  "hold9378",
  "hold9513",
  "hold9774",
  "hold9782",
  "hold9892",
  "hold11326",
  "hold11336",
  "hold11412",
  "hold11418",
  "hold11441",
  "hold11479",
  "hold11480",
  "hold11486",
  "hold11490",
]
