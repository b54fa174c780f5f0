59597936 build/eco/flow/yice_chan/7_final.gds
84983612 build/eco/flow/yice_top/7_final.gds
