e63309a9cbd2558f094b78172362ce9c7c59b8db3b4a5e5e92ca30b15bc26d03  bank/final/bank.odb
b3b42ecc73fbe9f7961aa5f1ebb28229247c755a53c8efc60f807a3fb0906e41  bank/final/bank.def
d17004fc603e2d4d26402e1d0159bd8e32576ec9b6afef536def077efe2592fa  bank/final/bank.v
4958b4e1758b13003fbfb1ce582f356fa5e689b64ec5aeac95ab8d74f96a4f05  bank/final/bank.spef
6cde5a47782110505b176e5bdabc9e9e3adf408ee4b57100d62dfd8a39270fad  bank/views/bank.lef
20dc05492e8cd023629327868c77aba9cf388cd58fca47ca54ec8e1566e9c028  bank/views/bank_slow.lib
afd4bff1f05eedfc48cb08bccc14e05751dd974862e05ab227c260c9c2aadc62  bank/views/bank_typical.lib
cf1fdeb6fc3db048cf978fd5d4001fbc6b350ec2454dee03c1bdc204ea122629  bank/views/bank_fast.lib
3853d603304a108fe6c783f1aa516fcfe3f2ab7cd61034b2ec3abda34ed9e576  bank/scan_chains.txt
016dad5eec0c09f95275b12e5c21d5f0a9afe3f65d5ea6771cfdd3908b18a9b1  hub/final/hub.odb
070ab39eeb21d303b94dbe2edd42912294bdafbbee3f62683d772414f5fd62a5  hub/final/hub.def
539011b2c929bbb864c4db83b3d750910f9ae9a1a83de7abead86962e5f196fb  hub/final/hub.v
6a5a67519fc34d96dfb0b4c0b07f73aaf95463557175d843fc862b8dbf52d6a2  hub/final/hub.spef
bd6c4851edd91bbb59b8f0ad7a1f1945d5d556a891a07b1805241b831e3a4342  hub/scan_chains.txt
