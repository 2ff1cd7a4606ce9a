82e44bbd9c1251a5eafcb2ef0ea799b3133e7ccb63dedb1306e5facc8711391a  zpe/release-1.4/final.def
0f6025d38bd4c6d0d7e4b3f85844dd19de7573540fcb4eef5e7061e8b624747e  zpe/release-1.4/final.gds
13c519fa01cba16ed63e8be43ace8c71ce798730e2dcf9dd4835f5ba33aee9b1  zpe/release-1.4/final.v
