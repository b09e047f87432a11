# ==============================================================================
# jessheim_dpd.frozen.toml : frozen check of the release 1.2 ECO
# ==============================================================================
# Written by scripts/eco_frozen.py (make frozen-config) from the ECO's list
# of removed start cells; do not edit.

[frozen]
start  = "build/eco/start/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "The release 1.2 ECO removes the cells that the patch retires or leaves without loads, and the buffers and diodes that its scan and clock edits leave idle. Every other start cell keeps its place."
except = [
    "_043960_",
    "_045407_",
    "_045408_",
    "_045409_",
    "_045410_",
    "_045411_",
    "_045412_",
    "_045413_",
    "_045414_",
    "_045415_",
    "_045417_",
    "_045418_",
    "_045419_",
    "_045420_",
    "_045432_",
    "_045437_",
    "_045439_",
    "_045440_",
    "_045441_",
    "_045689_",
    "_053811_",
    "_054594_",
    "_054655_",
    "_056518_",
    "_056549_",
    "_057496_",
    "_062542_",
    "_062543_",
    "_062544_",
    "_062611_",
    "_062612_",
    "_062613_",
    "_062614_",
    "_062615_",
    "_062616_",
    "_062617_",
    "_062618_",
    "_062620_",
    "_062621_",
    "_062622_",
    "_062623_",
    "_062624_",
    "_062625_",
    "_062626_",
    "_062627_",
    "_063030_",
    "_063031_",
    "_063032_",
    "_063033_",
    "_063034_",
    "_063035_",
    "_063036_",
    "_063037_",
    "_063305_",
    "_063650_",
    "_063660_",
    "_063679_",
    "_063749_",
    "_063947_",
    "_064004_",
    "_064152_",
    "_064153_",
    "_071177_",
    "_071181_",
    "_071287_",
    "_071298_",
    "_071318_",
    "_071319_",
    "_071321_",
    "_071392_",
    "_071393_",
    "_071394_",
    "_071395_",
    "_071396_",
    "_071397_",
    "_071398_",
    "_071399_",
    "_071400_",
    "_071403_",
    "_071404_",
    "_071405_",
    "_071408_",
    "_071409_",
    "_071441_",
    "_071468_",
    "_071469_",
    "_071472_",
    "_071491_",
    "_071523_",
    "_074532_",
    "_074538_",
    "_074546_",
    "_074587_",
    "_074593_",
    "_074601_",
    "_074609_",
    "_074615_",
    "_074623_",
    "_074624_",
    "_074643_",
    "_074644_",
    "_074645_",
    "_074646_",
    "_074828_",
    "_074829_",
    "_074830_",
    "_076606_",
    "_076710_",
    "_076711_",
    "_076728_",
    "_076729_",
    "_076730_",
    "_076734_",
    "_076735_",
    "_076736_",
    "_076737_",
    "_076738_",
    "_076739_",
    "_076740_",
    "_076741_",
    "_076742_",
    "_076743_",
    "_076744_",
    "_076745_",
    "_076746_",
    "_076747_",
    "_076748_",
    "_076749_",
    "_076750_",
    "_076751_",
    "_076752_",
    "_076753_",
    "_076754_",
    "_076755_",
    "_076756_",
    "_076757_",
    "_076758_",
    "_076759_",
    "_076760_",
    "_076761_",
    "_076762_",
    "_076763_",
    "_076764_",
    "_076765_",
    "_076766_",
    "_076767_",
    "_076768_",
    "_076769_",
    "_076770_",
    "_076771_",
    "_076772_",
    "_076773_",
    "_076774_",
    "_076775_",
    "_076776_",
    "_076777_",
    "_076778_",
    "_076779_",
    "_076780_",
    "_076781_",
    "_076782_",
    "_076783_",
    "_076784_",
    "_076785_",
    "_076786_",
    "_076787_",
    "_076788_",
    "_076789_",
    "_076790_",
    "_076791_",
    "_076792_",
    "_076793_",
    "_076794_",
    "_076795_",
    "_076917_",
    "_077001_",
    "_077004_",
    "_077049_",
    "_077059_",
    "_077112_",
    "_077126_",
    "_077127_",
    "_077170_",
    "_077171_",
    "_077172_",
    "_077173_",
    "_077174_",
    "_077175_",
    "_077176_",
    "_077177_",
    "_077178_",
    "_077179_",
    "_077180_",
    "_077181_",
    "_077182_",
    "_077183_",
    "_077184_",
    "_077185_",
    "_077186_",
    "_077187_",
    "_077188_",
    "_077189_",
    "_077190_",
    "_077191_",
    "_077192_",
    "_077193_",
    "_077194_",
    "_077195_",
    "_077196_",
    "_077197_",
    "_077198_",
    "_077199_",
    "_077200_",
    "_077201_",
    "_077202_",
    "_077203_",
    "_077204_",
    "_077205_",
    "_077206_",
    "_077207_",
    "_077208_",
    "_077209_",
    "_077210_",
    "_077211_",
    "_077212_",
    "_077213_",
    "_077214_",
    "_077234_",
    "_077250_",
    "_077251_",
    "_077252_",
    "_077253_",
    "_077254_",
    "_077255_",
    "_077256_",
    "_077257_",
    "_077258_",
    "_077259_",
    "_077260_",
    "_077262_",
    "_077305_",
    "_077311_",
    "_077384_",
    "_077386_",
    "_077387_",
    "_077388_",
    "_077389_",
    "_077390_",
    "_077391_",
    "_077392_",
    "_077393_",
    "_077394_",
    "_077395_",
    "_077396_",
    "_077397_",
    "_077398_",
    "_077399_",
    "_077400_",
    "_077401_",
    "_077402_",
    "_077403_",
    "_077404_",
    "_077405_",
    "_077406_",
    "_077407_",
    "_077408_",
    "_077409_",
    "_077410_",
    "_077411_",
    "_077412_",
    "_077413_",
    "_077415_",
    "_077416_",
    "_077417_",
    "_077418_",
    "_077419_",
    "_077420_",
    "_077421_",
    "_077422_",
    "_077423_",
    "_077431_",
    "_078277_",
    "_078278_",
    "_078279_",
    "_078280_",
    "_078281_",
    "_078282_",
    "_078283_",
    "_078284_",
    "_078285_",
    "_078286_",
    "_078287_",
    "_078288_",
    "_078289_",
    "_078290_",
    "_078291_",
    "_078292_",
    "_078293_",
    "_078294_",
    "_078295_",
    "_078296_",
    "_078297_",
    "_078298_",
    "_078299_",
    "_078300_",
    "_078301_",
    "_078302_",
    "_078304_",
    "_079259_",
    "_079267_",
    "_079268_",
    "_079269_",
    "_079270_",
    "_079271_",
    "_079272_",
    "_079273_",
    "_079274_",
    "_079275_",
    "_079276_",
    "_079277_",
    "_079278_",
    "_079279_",
    "_079280_",
    "_079281_",
    "_079282_",
    "_079283_",
    "_079284_",
    "_079285_",
    "_079286_",
    "_079287_",
    "_079288_",
    "_079289_",
    "_079290_",
    "_079291_",
    "_079292_",
    "_079293_",
    "_079294_",
    "_079295_",
    "_079296_",
    "_079297_",
    "_079298_",
    "_079299_",
    "_079300_",
    "_079301_",
    "_079302_",
    "_079303_",
    "_079304_",
    "_079305_",
    "_079306_",
    "_079307_",
    "_079308_",
    "_079309_",
    "_079310_",
    "_079311_",
    "_079312_",
    "_079313_",
    "_079314_",
    "_079315_",
    "_079316_",
    "_079317_",
    "_079318_",
    "_079319_",
    "_079320_",
    "_079321_",
    "_079322_",
    "_079323_",
    "_079324_",
    "_079325_",
    "_079326_",
    "_079327_",
    "_079328_",
    "_079329_",
    "_079330_",
    "_079331_",
    "_079332_",
    "_079333_",
    "_079334_",
    "_079335_",
    "_079336_",
    "_079337_",
    "_079338_",
    "_079339_",
    "_079340_",
    "_079341_",
    "_079342_",
    "_079343_",
    "_079344_",
    "_079345_",
    "_079346_",
    "_079347_",
    "_079348_",
    "_079349_",
    "_079350_",
    "_079351_",
    "_079352_",
    "_079353_",
    "_079354_",
    "_079355_",
    "_079356_",
    "_079357_",
    "_079358_",
    "_079359_",
    "_079360_",
    "_079361_",
    "_079362_",
    "_079363_",
    "_079364_",
    "_079365_",
    "_079366_",
    "_079367_",
    "_079368_",
    "_079369_",
    "_079370_",
    "_079371_",
    "_079372_",
    "_079373_",
    "_079374_",
    "_079375_",
    "_079376_",
    "_079377_",
    "_079378_",
    "_079379_",
    "_079380_",
    "_079381_",
    "_079382_",
    "_079383_",
    "_079384_",
    "_079385_",
    "_079386_",
    "_079387_",
    "_079388_",
    "_079389_",
    "_079390_",
    "_079391_",
    "_079392_",
    "_081227_",
    "_081585_",
    "_081593_",
    "_081659_",
    "_081676_",
    "_081717_",
    "_081755_",
    "_081756_",
    "_081906_",
    "_081907_",
    "_081929_",
    "_081930_",
    "_081945_",
    "_081946_",
    "_081947_",
    "_081957_",
    "_081960_",
    "_081961_",
    "_081978_",
    "_081983_",
    "_081984_",
    "_081985_",
    "_081991_",
    "_081994_",
    "_081999_",
    "_082005_",
    "_082023_",
    "_082025_",
    "_082027_",
    "_082674_",
    "_083392_",
    "_083393_",
    "_083394_",
    "_083564_",
    "_083565_",
    "_083575_",
    "_085007_",
    "clkbuf_0__000646_",
    "hold13386",
    "hold13441",
    "hold13455",
    "hold13484",
    "hold13489",
    "hold13496",
    "hold13516",
    "hold13654",
    "hold14146",
    "hold14154",
    "hold14156",
    "hold14159",
    "rebuffer10253",
    "rebuffer10254",
    "rebuffer10255",
    "rebuffer11745",
    "rebuffer11794",
    "rebuffer11796",
    "rebuffer11805",
    "rebuffer11818",
    "rebuffer11830",
    "rebuffer11831",
    "rebuffer11836",
    "rebuffer1599",
    "rebuffer3788",
    "rebuffer3790",
    "rebuffer3791",
    "rebuffer3792",
    "rebuffer3793",
    "rebuffer3794",
    "rebuffer3795",
    "rebuffer3796",
    "rebuffer3797",
    "rebuffer3798",
    "rebuffer3799",
    "rebuffer3800",
    "rebuffer3801",
    "rebuffer3802",
    "rebuffer3805",
    "rebuffer3806",
    "rebuffer3807",
    "rebuffer3808",
    "rebuffer3809",
    "rebuffer3810",
    "rebuffer3811",
    "rebuffer3814",
    "rebuffer3815",
    "rebuffer3816",
    "rebuffer3835",
    "rebuffer3837",
    "rebuffer3838",
    "rebuffer3840",
    "rebuffer3841",
    "rebuffer3842",
    "rebuffer3844",
    "rebuffer3847",
    "rebuffer3852",
    "rebuffer3853",
    "rebuffer3854",
    "rebuffer3855",
    "rebuffer3877",
    "rebuffer5935",
    "rebuffer6131",
    "rebuffer6134",
    "rebuffer6135",
    "rebuffer6136",
    "rebuffer6247",
    "rebuffer6738",
    "rebuffer6768",
    "rebuffer6816",
    "remap10561",
    "remap10562",
    "remap10638",
    "remap10643",
    "remap10735",
    "remap10779",
    "remap10780",
    "remap10824",
    "remap10825",
    "remap10838",
    "remap10839",
    "remap10892",
    "remap10937",
    "remap10974",
    "remap11009",
    "remap11088",
    "remap11176",
    "u_capture.age0[0]$_DFF_PP0_",
    "u_capture.age0[1]$_DFF_PP0_",
    "u_capture.age0[2]$_DFF_PP0_",
    "u_capture.age0[3]$_DFF_PP0_",
    "u_capture.drift_seen$_DFFE_PP0P_",
    "u_capture.u_age_gate.u_cell",
]
