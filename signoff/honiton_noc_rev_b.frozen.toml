# Written by eco/revision_b.tcl: revision B's frozen table, with the start cells that it moves
[frozen]
start = "build/flow/6_final.odb"
keep = ["logic", "clock_tree", "outline", "placement"]
reason = "group 0's port cells move to their pins in the north third, and repair moves a few cells that it resizes"
except = [
  "_78957_",
  "_78958_",
  "_79129_",
  "_79130_",
  "_79137_",
  "_79142_",
  "_79160_",
  "_79169_",
  "_79177_",
  "_79178_",
  "_79179_",
  "_79184_",
  "_79185_",
  "_79188_",
  "_80215_",
  "_80217_",
  "_80226_",
  "_80277_",
  "_80293_",
  "_80345_",
  "_80372_",
  "_80392_",
  "_80394_",
  "_80416_",
  "_80423_",
  "_80431_",
  "_80436_",
  "_80438_",
  "_80440_",
  "_91183_",
  "input2501",
  "output2679",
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
  "fanout3709",
  "fanout3710",
  "fanout3711",
  "fanout3712",
  "fanout3713",
  "fanout3716",
  "fanout3717",
  "fanout3718",
  "fanout3719",
  "fanout3721",
  "fanout3722",
  "fanout3723",
  "fanout3724",
  "fanout4022",
  "fanout4314",
  "fanout4315",
  "fanout4612",
  "fanout4613",
  "load_slew4615",
  "wire4616",
  "fanout4921",
  "hold5829",
  "hold5837",
  "hold5893",
  "hold5915",
  "hold5921",
  "hold5924",
  "hold5936",
  "hold5948",
  "hold5960",
  "hold5968",
  "hold5992",
  "hold5994",
  "hold6008",
  "hold6010",
  "hold6034",
  "hold6052",
  "hold6085",
  "hold6091",
  "hold6109",
  "hold6115",
  "hold6119",
  "hold6127",
  "hold6129",
  "hold6133",
  "hold6135",
  "hold6143",
  "hold6145",
  "hold6147",
  "hold6151",
  "hold6153",
  "hold6157",
  "hold6163",
  "hold6167",
  "hold6169",
  "hold6171",
  "hold6177",
  "hold6181",
  "hold6183",
  "hold6189",
  "hold6199",
  "hold6205",
  "hold6207",
  "hold6222",
  "hold6230",
  "hold6232",
  "hold6236",
  "hold6244",
  "hold6246",
  "hold6250",
  "hold6254",
  "hold6256",
  "hold6258",
  "hold6262",
  "hold6266",
  "hold6272",
  "hold6274",
  "hold6282",
  "hold6286",
  "hold6292",
  "hold6295",
  "hold6303",
  "hold6306",
  "hold6309",
  "hold6311",
  "hold6313",
  "hold6315",
  "hold6317",
  "hold6321",
  "hold6327",
  "hold6331",
  "hold6335",
  "hold6336",
  "hold6340",
  "hold6341",
  "hold6343",
  "hold6345",
  "hold6349",
  "hold6353",
  "hold6355",
  "hold6360",
  "hold6361",
  "hold6363",
  "hold6367",
  "hold6375",
  "hold6377",
  "hold6382",
  "hold6389",
  "hold6390",
  "hold6392",
  "hold6396",
  "hold6400",
  "hold6402",
  "hold6410",
  "hold6412",
  "hold6414",
  "hold6421",
  "hold6425",
  "hold6426",
  "hold6428",
  "hold6429",
  "hold6431",
  "hold6433",
  "hold6434",
  "hold6435",
  "hold6436",
  "hold6438",
  "hold6440",
  "hold6442",
  "hold6444",
  "hold6447",
  "hold6452",
  "hold6453",
  "hold6459",
  "hold6463",
  "hold6464",
  "hold6465",
  "hold6467",
  "hold6471",
  "hold6473",
  "hold6475",
  "hold6482",
  "hold6485",
  "hold6486",
  "hold6487",
  "hold6488",
  "hold6490",
  "hold6492",
  "hold6498",
  "hold6500",
  "hold6501",
  "hold6505",
  "hold6507",
  "hold6512",
  "hold6515",
  "hold6518",
  "hold6519",
  "hold6520",
  "hold6522",
  "hold6530",
  "hold6534",
  "hold6537",
  "hold6543",
  "hold6558",
  "hold6560",
  "hold6562",
  "hold6566",
  "hold6569",
  "hold6570",
  "hold6572",
  "hold6574",
  "hold6575",
  "hold6578",
  "hold6581",
  "hold6584",
  "hold6585",
  "hold6587",
  "hold6592",
  "hold6594",
  "hold6601",
  "hold6603",
  "hold6604",
  "hold6610",
  "hold6612",
  "hold6616",
  "hold6625",
  "hold6627",
  "hold6638",
  "hold6658",
  "hold6662",
  "hold6663",
  "hold6666",
  "hold6667",
  "hold6668",
  "hold6669",
  "hold6671",
  "hold6673",
  "hold6677",
  "hold6681",
  "hold6688",
  "hold6695",
  "hold6696",
  "hold6697",
  "hold6698",
  "hold6699",
  "hold6706",
  "hold6707",
  "hold6709",
  "hold6710",
  "hold6713",
  "hold6715",
  "hold6721",
  "hold6722",
  "hold6729",
  "hold6736",
  "hold6739",
  "hold6746",
  "hold6747",
  "hold6748",
  "hold6752",
  "hold6768",
  "hold6769",
  "hold6772",
  "hold6773",
  "hold6776",
  "hold6779",
  "hold6785",
  "hold6788",
  "hold6789",
  "hold6790",
  "hold6791",
  "hold6798",
  "hold6803",
  "hold6804",
  "hold6812",
  "hold6813",
  "hold6818",
  "hold6821",
  "hold6823",
  "hold6827",
  "hold6828",
  "hold6830",
  "hold6839",
  "hold6840",
  "hold6853",
  "hold6858",
  "hold6859",
  "hold6864",
  "hold6867",
  "hold6870",
  "hold6872",
  "hold6878",
  "hold6880",
  "hold6883",
  "hold6903",
  "hold6904",
  "hold6916",
  "hold6918",
  "hold6926",
  "hold6927",
  "hold6928",
  "hold6930",
  "hold6945",
  "hold6949",
  "hold6962",
  "hold6964",
  "hold6967",
  "hold6977",
  "hold6978",
  "hold6983",
  "hold6984",
  "hold6987",
  "hold6992",
  "hold6998",
  "hold7004",
  "hold7005",
  "hold7008",
  "hold7023",
  "hold7024",
  "hold7028",
  "hold7042",
  "hold7046",
  "hold7050",
  "hold7056",
  "hold7060",
  "hold7066",
  "hold7069",
  "hold7079",
  "hold7094",
  "hold7112",
  "hold7113",
  "hold7114",
  "hold7129",
  "hold7135",
  "hold7137",
  "hold7152",
  "hold7153",
  "hold7155",
  "hold7156",
  "hold7167",
  "hold7168",
  "hold7175",
  "hold7178",
  "hold7188",
  "hold7200",
  "hold7217",
  "hold7221",
  "hold7232",
  "hold7244",
  "hold7254",
  "hold7261",
  "hold7268",
  "hold7282",
  "hold7285",
  "hold7288",
  "hold7291",
  "hold7292",
  "hold7298",
  "hold7316",
  "hold7337",
  "hold7344",
  "hold7345",
  "hold7346",
  "hold7347",
  "hold7348",
  "hold7352",
  "hold7353",
  "hold7354",
  "hold7370",
  "hold7373",
  "hold7380",
  "hold7383",
  "hold7386",
  "hold7387",
  "hold7399",
  "hold7408",
  "hold7411",
  "hold7416",
  "hold7417",
  "hold7422",
  "hold7433",
  "hold7446",
  "hold7464",
  "hold7479",
  "hold7480",
  "hold7483",
  "hold7488",
  "hold7489",
  "hold7491",
  "hold7492",
  "hold7494",
  "hold7505",
  "hold7508",
  "hold7511",
  "hold7515",
  "hold7564",
  "hold7567",
  "hold7569",
  "hold7581",
  "hold7593",
  "hold7594",
  "hold7600",
  "hold7601",
  "hold7618",
  "hold7620",
  "hold7622",
  "hold7627",
  "hold7632",
  "hold7642",
  "hold7647",
  "hold7650",
  "hold7655",
  "hold7657",
  "hold7660",
  "hold7677",
  "hold7686",
  "hold7695",
  "hold7698",
  "hold7699",
  "hold7706",
  "hold7708",
  "hold7709",
  "hold7718",
  "hold7719",
  "hold7720",
  "hold7725",
  "hold7731",
  "hold7734",
  "hold7742",
  "hold7751",
  "hold7754",
  "hold7775",
  "hold7777",
  "hold7799",
  "hold7803",
  "hold7808",
  "hold7809",
  "hold7816",
  "hold7821",
  "hold7836",
  "hold7849",
  "hold7878",
  "hold7891",
  "hold7900",
  "hold7902",
  "hold7928",
  "hold7938",
  "hold7942",
  "hold7945",
  "hold7950",
  "hold7955",
  "hold7956",
  "hold7959",
  "hold7961",
  "hold7968",
  "hold7973",
  "hold7979",
  "hold7981",
  "hold7985",
  "hold7989",
  "hold7994",
  "hold8003",
  "hold8009",
  "hold8032",
  "hold8034",
  "hold8036",
  "hold8040",
  "hold8042",
  "hold8050",
  "hold8056",
  "hold8075",
  "hold8080",
  "hold8083",
  "hold8087",
  "hold8089",
  "hold8093",
  "hold8094",
  "hold8098",
  "hold8123",
  "hold8135",
  "hold8148",
  "hold8158",
  "hold8166",
  "hold8175",
  "hold8184",
  "hold8189",
  "hold8190",
  "hold8192",
  "hold8198",
  "hold8200",
  "hold8201",
  "hold8242",
  "hold8246",
  "hold8252",
  "hold8259",
  "hold8270",
  "hold8277",
  "hold8281",
  "hold8287",
  "hold8290",
  "hold8294",
  "hold8298",
  "hold8334",
  "hold8344",
  "hold8345",
  "hold8358",
  "hold8372",
  "hold8385",
  "hold8389",
  "hold8401",
  "hold8404",
  "hold8430",
  "hold8436",
  "hold8442",
  "hold8457",
  "hold8469",
  "hold8475",
  "hold8478",
  "hold8483",
  "hold8503",
  "hold8519",
  "hold8527",
  "hold8532",
  "hold8561",
  "hold8567",
  "hold8569",
  "hold8572",
  "hold8596",
  "hold8606",
  "hold8607",
  "hold8608",
  "hold8646",
  "hold8650",
  "hold8651",
  "hold8653",
  "hold8663",
  "hold8676",
  "hold8682",
  "hold8688",
  "hold8690",
  "hold8693",
  "hold8710",
  "hold8721",
  "hold8722",
  "hold8736",
  "hold8772",
  "hold8786",
  "hold8825",
  "hold8842",
  "hold8859",
  "hold8881",
  "hold8912",
  "hold8941",
  "hold8948",
  "hold9022",
  "hold9052",
  "hold9096",
  "hold9171",
  "hold9305",
  "hold9323",
  "hold9366",
  "hold9385",
  "hold9410",
  "hold9488",
  "hold9506",
  "hold9548",
  "hold9677",
  "hold9927",
  "hold9939",
  "hold10053",
  "wire11188",
  "hold11428",
  "hold11465",
  "hold11473",
  "hold11560",
  "hold11576",
  "hold11579",
  "hold11680",
]
