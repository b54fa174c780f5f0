eed3aad57843c80b3fe78b35aab60262  build/flow/yice_chan/7_final.def
97d363c12f61497e832f4440f3cf6d6e  build/flow/yice_chan/7_final.v
828e084b93425a6c8c8e880ece6862e3  build/flow/yice_chan/7_final.spef
8a44489f2da24d00f33d4e962546ba97  build/flow/yice_top/7_final.def
038868aef2718eaf2dcf5cda3cde675c  build/flow/yice_top/7_final.v
353d0cf841eb159bea2d48a16e54b9ff  build/flow/yice_top/7_final.spef
