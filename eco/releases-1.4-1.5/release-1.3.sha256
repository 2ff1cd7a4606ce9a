3bb5565d5abeb068488efcc33ed66a2c3aca44664501b06acdfc8ea719cb7394  zpe/base/final.def
15170c46b84159431480b2bed11f86e765b5eaf0f05902c90d84a925646d8e56  zpe/base/final.gds
ecfbdb540a62291d61a7c0b653f5ca813641a686883402cd5c91495aad3e8b56  zpe/base/final.v
9b08cb544f52bcdb563c1a7e1c522fab00127285a32cddc5742f4c0c88e52e2e  zpe_tile/final/final.def
7a365ce51fec8f59545fc432f2b01b4638c88950dbc361b816057195525e04b7  zpe_tile/final/final.gds
4ad400ab73db23de1f5d2e118e2198fa87c59c1a90f40d2f971f4739740c9453  zpe_tile/abstract/zpe_tile.lef
f1b28473fb3cfb5c6b09dcc8574ef9f55e8d81d91133184ab96c4835a25f77b4  zpe_tile/abstract/zpe_tile_ss.lib
54532ca808f8cef011c93d3d99ac6bd845b7db84088a2ae8205fbe901d73c7e8  zpe_tile/abstract/zpe_tile_tt.lib
d171c022549bc4477fe2f132df9fc9198b774b89315397745821a9a0ca41da46  zpe_tile/abstract/zpe_tile_ff.lib
