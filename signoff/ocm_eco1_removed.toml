# Gates of release 1.0 that the ECO removed, written by make from build/ocm_eco1/eco_removed.txt.
[frozen]
reason = "gates of the old fan-in cones of the changed register inputs, left without a load by the ECO and removed"
except = [
    "_110956_",
    "_108835_",
    "_109228_",
    "_109240_",
    "_109241_",
    "remap10799",
    "_109242_",
    "_109244_",
    "_109245_",
    "_109229_",
    "_109231_",
    "_109232_",
    "_109233_",
    "_109234_",
    "_109236_",
    "_109237_",
    "_109238_",
    "_109239_",
    "_112042_",
    "_112038_",
    "_112050_",
    "_112052_",
    "_112058_",
    "_112053_",
    "_112054_",
    "_112043_",
    "_112044_",
    "_112045_",
    "_112047_",
    "_112035_",
    "_112048_",
    "_112036_",
    "_112037_",
    "_112056_",
    "_110923_",
    "_109115_",
    "_111820_",
    "_109117_",
    "_109118_",
    "_109119_",
    "_109120_",
    "_109250_",
    "_110924_",
    "_109251_",
    "_110925_",
    "_110926_",
    "_110927_",
    "_109253_",
    "_109114_",
    "_110913_",
    "_110919_",
    "_109105_",
    "_109107_",
    "_109108_",
    "_109255_",
    "_109110_",
    "_109111_",
    "_109097_",
    "_109098_",
    "_109099_",
    "_110921_",
    "_109249_",
    "_109100_",
    "_109101_",
    "_109102_",
    "_109104_",
    "_109075_",
    "_109087_",
    "_109089_",
    "_109092_",
    "_109094_",
    "_109259_",
    "_109076_",
    "_109077_",
    "_109078_",
    "_109080_",
    "_109081_",
    "_109082_",
    "_109083_",
    "_109084_",
    "_109086_",
    "_108954_",
    "_109063_",
    "_109065_",
    "_109068_",
    "_109070_",
    "_109071_",
    "_108955_",
    "_108956_",
    "_109054_",
    "_109055_",
    "_109056_",
    "_109058_",
    "_109059_",
    "_109060_",
    "_109062_",
    "_108933_",
    "_108945_",
    "_108947_",
    "_108949_",
    "_108948_",
    "_108950_",
    "_108951_",
    "_108934_",
    "_108935_",
    "_108936_",
    "_108938_",
    "_108939_",
    "_108940_",
    "_108941_",
    "_108942_",
    "_108944_",
    "_108913_",
    "_108923_",
    "_108924_",
    "_108925_",
    "_108926_",
    "_108927_",
    "_108929_",
    "_108914_",
    "_108915_",
    "_108916_",
    "_108917_",
    "_108918_",
    "_108919_",
    "_108920_",
    "_108921_",
    "_108922_",
    "_109208_",
    "_109221_",
    "_109223_",
    "_109224_",
    "_109225_",
    "_109226_",
    "_109227_",
    "_109210_",
    "_109211_",
    "_109212_",
    "_109213_",
    "_109214_",
    "_109216_",
    "_109217_",
    "_109218_",
    "_109220_",
    "_109188_",
    "_109199_",
    "_109200_",
    "_109202_",
    "_108908_",
    "_109204_",
    "_109205_",
    "_109189_",
    "_109190_",
    "_109191_",
    "_109192_",
    "_109193_",
    "_109194_",
    "_109195_",
    "_109196_",
    "_109198_",
    "_110915_",
    "_110916_",
    "_110917_",
    "_109034_",
    "_109035_",
    "_109037_",
    "_109038_",
    "_109022_",
    "_109023_",
    "_109025_",
    "_109026_",
    "_109028_",
    "_109247_",
    "_109030_",
    "_109248_",
    "_109032_",
    "_109001_",
    "_109015_",
    "_109016_",
    "_109052_",
    "_109017_",
    "_109018_",
    "_109019_",
    "_109002_",
    "_109003_",
    "_109005_",
    "_109006_",
    "_109008_",
    "_109009_",
    "_109011_",
    "_109012_",
    "_109014_",
    "_109170_",
    "_109179_",
    "_109181_",
    "_109184_",
    "_109186_",
    "_109187_",
    "_109172_",
    "_109173_",
    "_109174_",
    "_109176_",
    "_109254_",
    "_110928_",
    "_110929_",
    "_110930_",
    "_109178_",
    "_109146_",
    "_109159_",
    "_109161_",
    "_109163_",
    "_109256_",
    "_109165_",
    "_109166_",
    "_109148_",
    "_109149_",
    "_109150_",
    "_109151_",
    "_109152_",
    "_109154_",
    "_109155_",
    "_109156_",
    "_109158_",
    "_109125_",
    "_109137_",
    "_109138_",
    "remap8643",
    "_109203_",
    "_109142_",
    "_109143_",
    "_109126_",
    "_109127_",
    "_109129_",
    "_109130_",
    "_109131_",
    "_109132_",
    "_109133_",
    "_109134_",
    "_109136_",
    "_110914_",
    "_108992_",
    "_108993_",
    "_108995_",
    "_109053_",
    "_108997_",
    "_108998_",
    "_109246_",
    "_108982_",
    "_108983_",
    "_108984_",
    "_108985_",
    "_108986_",
    "_108987_",
    "_108989_",
    "_108991_",
    "_108959_",
    "_108972_",
    "_108973_",
    "_108975_",
    "_108976_",
    "_108978_",
    "_108979_",
    "_108960_",
    "_108961_",
    "_108963_",
    "_108964_",
    "_108966_",
    "_108967_",
    "_108968_",
    "_108969_",
    "_108971_",
    "_108889_",
    "_102448_",
    "rebuffer2246",
    "remap10798",
    "remap10788",
    "remap8532",
    "_109050_",
    "_093693_",
    "_109243_",
    "_109230_",
    "_074056_",
    "_073485_",
    "_083343_",
    "_074059_",
    "_073486_",
    "_109235_",
    "_074062_",
    "_073487_",
    "_083344_",
    "_083340_",
    "_074066_",
    "_109049_",
    "_112041_",
    "_111730_",
    "_110854_",
    "rebuffer5000",
    "_112049_",
    "_112051_",
    "remap10395",
    "_111728_",
    "_111727_",
    "_074096_",
    "rebuffer7298",
    "_112046_",
    "_093704_",
    "_093703_",
    "_101388_",
    "_110853_",
    "_112055_",
    "_110922_",
    "rebuffer7366",
    "_075072_",
    "_109113_",
    "_108807_",
    "_109116_",
    "_102299_",
    "_082932_",
    "_071920_",
    "_071921_",
    "_093123_",
    "_082907_",
    "_093165_",
    "_109252_",
    "remap10355",
    "_107896_",
    "remap8609",
    "_110918_",
    "remap8579",
    "rebuffer4998",
    "_109106_",
    "_084051_",
    "_109109_",
    "_071915_",
    "_083321_",
    "_110920_",
    "_093822_",
    "_084035_",
    "_074259_",
    "_084050_",
    "_084037_",
    "_074260_",
    "_109103_",
    "_109074_",
    "_074089_",
    "_073471_",
    "_109073_",
    "_109088_",
    "_109091_",
    "_084917_",
    "_109093_",
    "_074090_",
    "_074091_",
    "_109079_",
    "_074092_",
    "_073469_",
    "_074074_",
    "_074093_",
    "_074076_",
    "_073470_",
    "_109085_",
    "_074000_",
    "_108953_",
    "_073465_",
    "_109064_",
    "_109067_",
    "_109069_",
    "_073998_",
    "_074001_",
    "_084032_",
    "_073986_",
    "_073463_",
    "_109057_",
    "_073989_",
    "_073464_",
    "_084033_",
    "_109061_",
    "_108932_",
    "rebuffer4995",
    "_108946_",
    "_073976_",
    "_073459_",
    "_073973_",
    "_084904_",
    "_084104_",
    "_073977_",
    "_073978_",
    "_108937_",
    "_073979_",
    "_073980_",
    "_108943_",
    "_108912_",
    "_093550_",
    "_085826_",
    "_108911_",
    "_093543_",
    "_093545_",
    "_093547_",
    "_093548_",
    "_108928_",
    "_093549_",
    "_073944_",
    "_108910_",
    "_073945_",
    "_073947_",
    "_073948_",
    "_073950_",
    "_073951_",
    "_073953_",
    "_073954_",
    "_073956_",
    "_074620_",
    "_084932_",
    "_109222_",
    "_084933_",
    "_084921_",
    "_109209_",
    "_084934_",
    "_109215_",
    "_074611_",
    "_074294_",
    "_074622_",
    "_109219_",
    "_074599_",
    "_074598_",
    "_074602_",
    "_109201_",
    "_108907_",
    "_074619_",
    "_074596_",
    "_074290_",
    "_074578_",
    "_074582_",
    "_074584_",
    "_074288_",
    "_074600_",
    "_074601_",
    "_109197_",
    "remap8552",
    "_071894_",
    "_109021_",
    "_107898_",
    "_109033_",
    "_102950_",
    "_109036_",
    "_083697_",
    "_084058_",
    "_109024_",
    "_084055_",
    "_109027_",
    "_093821_",
    "_109029_",
    "_102414_",
    "_109031_",
    "rebuffer2244",
    "_109000_",
    "_074278_",
    "_074571_",
    "_074574_",
    "_084907_",
    "_084906_",
    "_074575_",
    "_074576_",
    "_109004_",
    "_074560_",
    "_109007_",
    "_074563_",
    "_074276_",
    "_109010_",
    "_074566_",
    "_074277_",
    "_109013_",
    "_109169_",
    "_094090_",
    "_075354_",
    "_109168_",
    "_109180_",
    "_109183_",
    "_094430_",
    "_109185_",
    "_075355_",
    "_094088_",
    "_109171_",
    "_074553_",
    "_074556_",
    "_109175_",
    "_084926_",
    "_093166_",
    "_101215_",
    "_101416_",
    "_109177_",
    "_109145_",
    "_074546_",
    "remap8576",
    "_074271_",
    "_109160_",
    "_109162_",
    "_074594_",
    "_109164_",
    "_109147_",
    "_074526_",
    "_074547_",
    "_074548_",
    "_074529_",
    "_074269_",
    "_109153_",
    "_074532_",
    "_074270_",
    "_074549_",
    "_109157_",
    "rebuffer5002",
    "_083332_",
    "_083331_",
    "_074266_",
    "_084922_",
    "remap8642",
    "_083326_",
    "_083325_",
    "_109141_",
    "_074122_",
    "_109128_",
    "_074128_",
    "_074127_",
    "_073482_",
    "_083333_",
    "_074133_",
    "_073483_",
    "_109135_",
    "_093927_",
    "_071895_",
    "rebuffer4989",
    "_075079_",
    "_108981_",
    "_093931_",
    "_108994_",
    "_093932_",
    "_108996_",
    "_093819_",
    "_083696_",
    "remap8277",
    "_075078_",
    "_093928_",
    "_093929_",
    "_093930_",
    "_108988_",
    "_108990_",
    "_073503_",
    "_108958_",
    "_074120_",
    "_108974_",
    "_084905_",
    "_108977_",
    "_074116_",
    "_074117_",
    "_108962_",
    "_074102_",
    "_073475_",
    "_108965_",
    "_074105_",
    "_073476_",
    "_074118_",
    "_074119_",
    "_108970_",
    "_108888_",
    "_102441_",
    "_083982_",
    "_102447_",
    "_093899_",
    "_083335_",
    "_083337_",
    "_083339_",
    "_074055_",
    "_074058_",
    "_074061_",
    "remap10227",
    "remap8633",
    "_109121_",
    "_072590_",
    "_110851_",
    "_111724_",
    "_111726_",
    "_111723_",
    "remap8595",
    "_093700_",
    "_093699_",
    "_102296_",
    "_071918_",
    "_102302_",
    "remap10354",
    "_102294_",
    "_084048_",
    "remap8608",
    "_084045_",
    "_084044_",
    "_084047_",
    "_071911_",
    "_071914_",
    "_071913_",
    "_084036_",
    "_084040_",
    "_074082_",
    "remap8625",
    "_074087_",
    "remap8607",
    "_074069_",
    "remap8565",
    "_074072_",
    "_074071_",
    "_074075_",
    "_074079_",
    "_073995_",
    "remap10394",
    "remap8606",
    "remap8597",
    "_073985_",
    "_073988_",
    "_073992_",
    "_084930_",
    "remap8605",
    "_073971_",
    "_073458_",
    "_073975_",
    "_073960_",
    "_073963_",
    "_073962_",
    "_073969_",
    "_073943_",
    "rebuffer2207",
    "_073957_",
    "_085827_",
    "_093544_",
    "_093546_",
    "_073448_",
    "_073497_",
    "_073946_",
    "_073949_",
    "_073952_",
    "_073955_",
    "remap10265",
    "_074617_",
    "_109207_",
    "_074616_",
    "_084920_",
    "_074610_",
    "_074614_",
    "remap10340",
    "_074593_",
    "_108906_",
    "_074592_",
    "remap8566",
    "_074577_",
    "_074586_",
    "_074590_",
    "_074588_",
    "_109020_",
    "_102571_",
    "_072591_",
    "_102954_",
    "_102951_",
    "_102953_",
    "_084053_",
    "_084057_",
    "_084056_",
    "_075081_",
    "_093823_",
    "_075082_",
    "_108999_",
    "_074570_",
    "_074663_",
    "_074558_",
    "_074561_",
    "_074564_",
    "_074569_",
    "_074567_",
    "_074551_",
    "_094084_",
    "remap8627",
    "_094087_",
    "remap8612",
    "remap8520",
    "_074555_",
    "_074273_",
    "_082934_",
    "_093697_",
    "_072035_",
    "_094081_",
    "remap8611",
    "_074538_",
    "_074544_",
    "_074537_",
    "_074541_",
    "_074543_",
    "_074524_",
    "_074528_",
    "_074531_",
    "_074535_",
    "remap10377",
    "remap10308",
    "_083329_",
    "_074126_",
    "_074124_",
    "_074131_",
    "_074136_",
    "_074134_",
    "remap10309",
    "_108980_",
    "_093922_",
    "_093925_",
    "_083693_",
    "_093915_",
    "_093918_",
    "_093920_",
    "_093917_",
    "_108957_",
    "_074115_",
    "_074111_",
    "_074100_",
    "_074103_",
    "_074109_",
    "_074107_",
    "_085249_",
    "_102946_",
    "_088558_",
    "_083981_",
    "_083971_",
    "_102446_",
    "_088560_",
    "_083962_",
    "_083334_",
    "remap8458",
    "remap8632",
    "remap10324",
    "_093556_",
    "_075074_",
    "_075075_",
    "remap8604",
    "_102293_",
    "remap8533",
    "remap8483",
    "_084039_",
    "remap8624",
    "_074086_",
    "remap8499",
    "_074078_",
    "_073996_",
    "remap8564",
    "_073991_",
    "remap8603",
    "remap8575",
    "_073968_",
    "_073501_",
    "_073452_",
    "rebuffer5784",
    "_073498_",
    "_073450_",
    "_073499_",
    "_073500_",
    "_073451_",
    "remap8628",
    "remap8534",
    "_074613_",
    "remap8621",
    "remap10306",
    "remap8475",
    "remap8425",
    "remap10356",
    "_102570_",
    "remap8494",
    "_102949_",
    "remap8567",
    "_094083_",
    "remap8626",
    "remap8488",
    "remap8519",
    "_082933_",
    "_094080_",
    "remap8531",
    "_074534_",
    "_083328_",
    "_093924_",
    "remap8529",
    "rebuffer7174",
    "_085248_",
    "_102438_",
    "_102781_",
    "_088557_",
    "_083980_",
    "_083970_",
    "_102445_",
    "_088559_",
    "rebuffer7176",
    "_083961_",
    "_074296_",
    "_074065_",
    "remap8525",
    "_075073_",
    "remap10319",
    "_084042_",
    "_074083_",
    "_073994_",
    "remap8498",
    "remap8563",
    "remap8444",
    "remap10292",
    "_108904_",
    "_075083_",
    "remap8506",
    "remap8424",
    "remap8356",
    "remap8439",
    "_074660_",
    "_074573_",
    "remap8436",
    "remap8368",
    "remap8530",
    "_074540_",
    "remap8569",
    "remap10295",
    "_073478_",
    "_074113_",
    "rebuffer7173",
    "_102437_",
    "_083960_",
    "_102415_",
    "_083973_",
    "_083975_",
    "_083977_",
    "_083979_",
    "_073898_",
    "_102444_",
    "_083963_",
    "rebuffer7175",
    "_074064_",
    "_072589_",
    "_101387_",
    "remap10318",
    "remap8430",
    "_074081_",
    "remap8391",
    "remap8443",
    "remap10256",
    "remap10358",
    "remap8505",
    "remap8450",
    "remap8322",
    "remap10156",
    "_074280_",
    "_074281_",
    "remap8502",
    "remap10047",
    "remap10166",
    "remap10262",
    "remap10277",
    "remap10257",
    "_102436_",
    "_083944_",
    "_083959_",
    "_083958_",
    "_093555_",
    "_082901_",
    "_093898_",
    "_082904_",
    "_083972_",
    "_083974_",
    "_083976_",
    "_083978_",
    "_083969_",
    "_102443_",
    "_102428_",
    "rebuffer6009",
    "remap8392",
    "remap8462",
    "remap10300",
    "remap8370",
    "remap8445",
    "remap10046",
    "remap10255",
    "remap10357",
    "remap8398",
    "remap8288",
    "remap8345",
    "remap8449",
    "remap10037",
    "remap8448",
    "remap10224",
    "remap8487",
    "remap10223",
    "_102435_",
    "_102427_",
    "_102424_",
    "_073896_",
    "_082899_",
    "_082900_",
    "_082902_",
    "_082903_",
    "_102442_",
    "_083964_",
    "remap8315",
    "_075076_",
    "remap8434",
    "remap10299",
    "remap10062",
    "remap8393",
    "_073983_",
    "remap8442",
    "remap8323",
    "remap8397",
    "remap8270",
    "remap8278",
    "remap8396",
    "remap8242",
    "remap8395",
    "remap8423",
    "remap8435",
    "remap8421",
    "_102434_",
    "_083957_",
    "_102426_",
    "_102423_",
    "_102433_",
    "_083968_",
    "remap8261",
    "remap8433",
    "remap8369",
    "remap8493",
    "remap10043",
    "remap10058",
    "remap8260",
    "_073456_",
    "_073966_",
    "_074579_",
    "remap10039",
    "remap8321",
    "remap8320",
    "remap8394",
    "remap8422",
    "_074130_",
    "remap10631",
    "remap10111",
    "_102430_",
    "_083955_",
    "_102429_",
    "rebuffer6002",
    "_083956_",
    "_102425_",
    "_102422_",
    "_102432_",
    "_083965_",
    "_083967_",
    "_083966_",
    "remap8228",
    "_074263_",
    "remap8287",
    "_075071_",
    "remap10248",
    "remap8237",
    "remap8286",
    "_073461_",
    "remap8239",
    "remap8390",
    "remap8269",
    "remap10036",
    "remap10059",
    "_093913_",
    "remap8318",
    "_083952_",
    "_083954_",
    "_083953_",
    "_102418_",
    "_102421_",
    "_083950_",
    "_102431_",
    "_083949_",
    "rebuffer2215",
    "remap8227",
    "rebuffer7076",
    "remap8262",
    "remap10247",
    "_071635_",
    "_071909_",
    "remap8240",
    "_073455_",
    "remap10057",
    "remap8232",
    "remap8241",
    "remap8319",
    "remap10598",
    "remap8263",
    "rebuffer6131",
    "_083951_",
    "_102417_",
    "rebuffer6160",
    "_102420_",
    "_073909_",
    "_073892_",
    "_073864_",
    "rebuffer2214",
    "rebuffer7075",
    "_074094_",
    "remap8408",
    "_073468_",
    "_074067_",
    "remap10056",
    "_074274_",
    "remap8231",
    "remap8264",
    "_075077_",
    "remap8251",
    "remap8230",
    "_093694_",
    "_102416_",
    "_073414_",
    "_083948_",
    "_102419_",
    "_072034_",
    "_082905_",
    "remap10045",
    "_074121_",
    "_071637_",
    "_071638_",
    "_073474_",
    "remap8229",
    "rebuffer2586",
    "_083947_",
    "_083946_",
    "remap10055",
    "remap10044",
    "_083945_",
    "remap10054",
    "remap8238",
    "remap8259",
    "_073454_",
    "_073958_",
    "_071636_",
    "_071916_",
]
