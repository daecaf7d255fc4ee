4bf014367c5662d66f55b3bc428dbe479bd1b37e6da96e7cf0744701214a327c  design.json
38a14eca932f28e626f10dba5c15a5bac529f9e611de0f76f02078c9bdf10f52  rtl/csr_block.sv
f0d3ab70f1fd14844bc76d3015fadd7b9b394dda44d23088bcb98f17c69dd6af  rtl/data_bank.sv
f53fd64816ae6db78ac9a5959d911c0f0de69adf69149021b3541c168c6aaa76  rtl/data_slice.sv
7d5c269bf5a91079f93b75386895ec0c5ad80c0b1fefcf2fd138c1207f7906e9  rtl/drain_seq.sv
30b137de9b2ae013a5b1683339dc61bf1553a40a33982d18af29bf6e1ba0dd30  rtl/guadiana_ioc.sv
ad61b20f23e5c5f1b4056a0ef6d56c30e1a954d7cd71f2ab5a8b1f9fcd0a8f96  rtl/pipe_ctrl.sv
3045115339bfeed3fae01c23dffb9105a674c4d04a415a5434d851b430f76d5f  rtl/tag_bank.sv
80518b18f816d1d549f3190f266507559922d687435ee58c2ff40707a4a62594  rtl/tag_path.sv
e59264eb23532b83f11e7b5ec0d65c731dc3f8b71f95249aa583f2467389fd63  rtl/xlat_table.sv
2e212fb6b3aebbd443a7b7a3d7930d96652852f8664ad2c0fc8825742ab211ec  tb/guadiana_ioc_tb.sv
