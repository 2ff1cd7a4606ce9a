f52577fe6e74c9eea3ecdd27f73163a53bc2390a4a4b7f09e6d63573ff2e2c2f  zpe/final/final.def
f12b6986de665184c30a127c0355f6f738b1b1f42c1bb94cf87746bb32b17b8b  zpe_tile/final/final.def
8c689a224cba3994bad33fc0fcc5eef5f61920c29e198aebfeb52aa4a65736d1  zpe_tile/final/final.gds
cb705280ee0cd70f6ee213f1620a12edc3f48629f21db4ed20219ac173b5cb96  zpe_tile/abstract/zpe_tile.lef
690700d6196e22e7d95a74db35dd5ab9790180dee0db2abdb25eebd3630799e9  zpe_tile/abstract/zpe_tile_ss.lib
fab3841a85092d1d581f72b246a07e959f88151485b92da9a25d169fcee6d25b  zpe_tile/abstract/zpe_tile_ff.lib
62e305fcc0f2ed5dab44938d07bb0282a16d735ee76520262900e39a691003f3  zpe_tile/abstract/zpe_tile_tt.lib
