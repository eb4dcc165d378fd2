# Layer digests written by scripts/layout_digest: key, shapes (instances for the tree), sha256
# release 1.1 build of commit a08ed31 (make signoff in a fresh clone, empty build/), build/l2p_engine/6_final.gds
tree 805952 f1f1b9842e227a0aa7808f1afe4a99558f10baf7f1439b241f2262528fc46f58
1/0 1070 1a74e5f794dcd9b5003ba9fc4d9946eef06255b723fc7cc513ec835e1d7cbc4f
10/0 374313 9f93345b5b99814df2dec124d5dfd15fc446c38374254fedc14d040d98715c01
10/2 2014 3573e09a639660cfd36d54e6d5214b7d33938cc7604f78ff5755a39f2866049d
10/25 1990 8cdcad58a903247d8341525bb1c402523fbf114563980de503518c9a2c7fa5f6
10/29 6 a5b7630e7127e7d72a4316ccfff51338607301d64c2b54e17fed7c7af649b932
125/0 19 7f3edda96b05c937ee9a590462577fe06bb7dd32c394318b0d307c52c5dcacdc
126/0 906 fdfec58f3d0db79fc0eada388327d83f75aa2c4f9c0d9147cf2623410137b390
126/2 57 cdb4021258032348b84ed1ac46f1214019b2da9b92ced5f6eda3baa3bc00147d
126/25 2 51f45acee672dceb43de60c39d43a502ae01b16e8fae059c10b9ede362f952a2
133/0 2 fd4d7b0a07ceecad4bad2cab7e95e54e0bceeabbb6afbac47da30a7a43adefd8
134/0 281 bfff99c91b175106ef57eb55f985cc5c46ec323608a0b4d33a2f75283df9016b
134/2 208 a7f7b856861455bb1305f030f4fe8afe05a48d498f537e803aaa4e8669bdf92d
134/25 2 30d8b98279b73272dbef342ce70b010907fd58c6c4ff23889d00da706a1d1569
14/0 496 df2ce42ba3efe2a9f211d45519a5e5b552118664e570f0c00fa7cdd51f822e4a
16/0 139 e02236899d543fc5161c5a2fc34a76b52d40f1c83379bdd1efb4f75a2560e77e
189/4 107 69d4c4379a823bb728d4b4387080e380dded43a6b0453e6bcaef2db61433a65a
19/0 236 2565489a0744b04eb43d5f07d8b4c36176d7f20080973cb49cace56ee409e792
25/0 12 9dfa14293cca8d94e2b8b68939e7fcf336ad5736e0551bf39843a37d77645af1
29/0 230 8c3112efd25cf1f752c82e24367eefde94713f6ec9f3b27144fcaf1f73c3c065
30/0 201005 19b9967ad6bb7d1330f90b5171566e8dbe97b7dc83a995137347a0de6763ea1b
30/2 1084 15393728134dffba1c8a50253c61a794c4d90eda939f7234e774aee705d55f06
30/25 940 3c0a67aa7a329f5b37b2393c3ffc3d92d51e0cb9658dbd4043388fa5c2e09253
30/29 6 3dfdbb8752ae560e220c91aef2c123d47050bb016fd0592d5ff8a6eb72fb51ec
31/0 265 827eb9e15de5724f1181b6487e001c97ee4fe73ecb1e295a89d20070ed45f4cb
49/0 107 425252888369da8fbb32f6343138e2c7ab60c32f8606ab3d4426d00765e7d00f
5/0 856 465ba36293849403e9849b0dd75e1a5f1379dac43c337b8aba425473891e7f0d
50/0 52776 6c3c9da00dd57150696beb05ec4ee9a8f94a867a55b66b8e20a8c2e5d8a1a11f
50/2 553 00e6668a5db630a3e68ed392b19728b07c98c37cdc08b1696cc4ad908f96bccb
50/25 553 af327935f981a1262b66a061f05fbbc98d402865a21e7f9a2468c00d525449a5
6/0 8310 502911867bdb3f27e9d78ab00dbb3389fdd38090dff444af4efe6f1a2eea9d96
63/0 85 61922294cbcf678dc3e9068dbf3346ac5645745755f01bafcdd5adab496a73e3
66/0 120 621749d689103d6fe6906766e7c43dda8ecbe38c32826d2db8e51d29e69ff5af
67/0 39242 510763cf41cfe51288868a4ae240f00369ecb07a205991e64a6a16b9dd908430
67/2 65 ea46d41764e5c3fce5254686d1e91e325b117b148287c7ac0577fb9ab080e313
67/25 65 2fef93addbdfae59a64e59ea10d7e1aa0418fc7734e3ff28be6fd92764049978
8/0 3058 5c18964e7b1b8bea55908287293637b9f9c46bce23ca765deef705a3f65a45d3
8/2 1552 14a5e26ad7738c645f893a6cb5d0c6d3e879de895864b26042693922d5c3955f
8/25 664 47b4c05f87072696c68d82b408f247f8d83b032b0a4851555a48dcf379fc17e7
8/29 3 23170b65c131d1d5106c57562e6326bb482e950a3008b4c3a3954f97bed8d0c7
99/31 4 8533aed0389930a493d32b26fd7285f7c538e1a8b5f27ce9c21e27c344e6141e
