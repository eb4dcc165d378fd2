# sha256 of the partition's abstract and timing views, release 1.1 build of commit a08ed31 (make signoff in a fresh clone, empty build/)
96503396d376d398e692f9c8d181e79d0b777bdd91ee72ca90c8bbf812b21776  build/l2p_bank/abstract/l2p_bank.lef
315b4d7bbdb4ad46d42ee597d248891a6fd94093207a353fb1c04e438923074a  build/l2p_bank/abstract/l2p_bank_typ.lib
74c0f7841da5dca50f8ca60565eaf844a977295cfa93ceb2516b100ba65c2682  build/l2p_bank/abstract/l2p_bank_slow.lib
db5ad077e1cd9ddd8f71cc9cd2b2988a85e6f545ff876bb9c387f64c3e1a4124  build/l2p_bank/abstract/l2p_bank_fast.lib
