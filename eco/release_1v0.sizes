59516780 build/flow/yice_chan/7_final.gds
84791342 build/flow/yice_top/7_final.gds
