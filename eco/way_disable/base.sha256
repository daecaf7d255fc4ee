8507edd4ad056f152311cea9bc08b7cdea83f582055c1d6242d32d5614fbe1e9  rtl/ioc_pkg.sv
9f19f10b3dbcb445d1c1c105b21389c63ddc2c1e1d5d7ceeb4530ff814875910  rtl/csr_block.sv
27f8e970ab37dfcbf401791a962bc42e878ab5c0d036cc27aad7f5a0dd70ca1d  rtl/tag_path.sv
0e8b6a012a556cc48b127a46106d595498f03df4ad96a78150efe877ab884247  rtl/pipe_ctrl.sv
6816f13097646fcb5725b947ec13a9294c922db24ecd07ae3cb7cf05d0184c93  rtl/guadiana_ioc.sv
6a1f04f6bba40cbaaf81683d316a7af68fccd8092a1bf3374484054f18a917b8  tb/ioc_bench_pkg.sv
1fe98d64c5b28f94b4c8b2e859ea4e42d3095b337b439717f60dce5deb62e56c  tb/ioc_ref_model.sv
e6ebf0e67b937b43e4aa9e326598701b9e0d63027cb02faf299f4c49e07394b0  tb/guadiana_ioc_tb.sv
0543086f2bbd3b94518059f6571f7cfead9bc79f00815a66c2028ba6b1c11450  design.json
