# Layer digests written by scripts/layout_digest: key, shapes (instances for the tree), sha256
# release 1.1 build of commit a08ed31 (make signoff in a fresh clone, empty build/), build/l2p_bank/6_final.gds
tree 128756 9321675b952fd6aca4f4f722867856fc0d2d7ac16e5a8908c1787766ad432e0f
1/0 619 e0b00befdcc6980c08062d752481667c4271c004bd438ee0f6c80762bde33944
10/0 61239 60dfcca474abe0ec8d44ef4ff6f24eaaa2c82a5e8d18513fcaeec222b32cd4b1
10/2 842 a97934830f559cf1b005dda47b3a6560573c116eb2c517f500239056db0e2b6b
10/25 826 a88cde3598609a7aa135097cc6194109aaa90f86e94a7bb6fe4e1139df68eea6
10/29 4 e6ae3a1dec368d320ce28c7b4aef1e64c77ac2b8f310d98bdc31ebc493cc3436
125/0 12 51062efe27616de8fc428b1d65cdb062af4927c9dc941ab6c4ca4e1a693daa21
126/0 118 6f0cb36b54adf03c00dbd941a3a06c938b80353b3507ba7d4ce94b9d9709ff33
126/2 57 cdb4021258032348b84ed1ac46f1214019b2da9b92ced5f6eda3baa3bc00147d
126/25 2 51f45acee672dceb43de60c39d43a502ae01b16e8fae059c10b9ede362f952a2
14/0 290 07ab5bc297ede9184d0d8a22ba2c1d414b1bde9b54fa4b9342921ad81057c6b6
16/0 93 9593dde1061406ed4c18339f0edb51af1c628ab16613d10aec8fba0471831f89
189/4 51 4a6418c61c5a9d422bc09670699b8c8e06e365f27b318516ded84b7ed3b2f963
19/0 155 70e669d29554414545b9693831e19e935d9781a75882329d643d7a023608253e
25/0 8 3a512dc3a5412b0276baff7a1316de6f6489ecbec39f06a4f028226cad0308fe
29/0 154 b5dc8d8ea7dfbb0e39b435e90d1c985ac75a77c1a6ec17c6b4e5cee9bb86b9fc
30/0 32878 ac9c3aea269fc41fb393c1553d4938e7d032c1aa1baae50c9400b979ae50e542
30/2 834 4100ad64f451875b708ba11b4198a70ff18782efb605f1435f39d0264a75d46d
30/25 738 e8a09e8b47f227ba2dd4015affe0a7b566b11a19da028b16260a59b90680e045
30/29 4 6631ca687b731b0d07e352f7fcc618ab0b1b229b5ce74cc749c532aba68f31a7
31/0 157 8453f567d0fa0afd936551171bf11afe39ec384dead2602f57be3ca904fa53ed
49/0 74 5a6681b021409fc9b550fffc97111ac32ace85e70a44a1e7f056590e772dbc84
5/0 490 6ea13e35e8099cc82006056d8da0b103487a19d1ffe40072b4feb832148a19bc
50/0 7443 1454cec2581b420b0ef920a24d8c3918cb749a5d90247c6e49cc7da88ff8b42e
50/2 352 341b5891b728f1dc6c5a55515e06878b66cad2c2683bb177ba98fc2eb4754cb3
50/25 352 3d76cdfd00fc25590c65bb160d08c6d89763f9e6fa04098be68964e62841cf43
6/0 4454 6526f7aac5ea1158cd6a627f433aca820399ba0fe4a10ca91853ba4207dbf121
63/0 56 3d08f99c87e97d4d09db11afe31f1add12dd2895dad653321fc58c4e622136b7
66/0 90 cf3c511f8944a35d9e4f635db4af92e07beb427b042dd1186c20e24cf4e81077
67/0 5194 787bacccac386b5284ac9e24649c97667bd067ddbfdeff5eb0663bbfd7250018
67/2 65 ea46d41764e5c3fce5254686d1e91e325b117b148287c7ac0577fb9ab080e313
67/25 65 2fef93addbdfae59a64e59ea10d7e1aa0418fc7734e3ff28be6fd92764049978
8/0 1372 7868ea303c99b400fb753e5c1991ea31686fec5e6d12a15ac2b802f2f0f465d1
8/2 933 bfd1e15e3ecf137142f79e87253cddeffcdb81734ddd8bf78732fb8bcd379808
8/25 337 4fb3fe9478857a37f9e626608e24a65550d831aec6fa711eb4405e4c8d9c4872
8/29 2 1dce89b1b43c9df32e0ffbf3e0f316acf3875340bef913890f14d190fd3ea89a
99/31 2 d1c21debdbfbe1b0ea0e7fb4463d027d59c9a69e4312cb10b95965dea1fe2966
