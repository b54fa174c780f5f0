adb11e1633e2e0d82b4e2e62fd9bb661  build/eco/flow/yice_chan/7_final.def
b3031a24077fef3d12a301335f12f7bf  build/eco/flow/yice_chan/7_final.v
fccbd8339719c09b3858b337c89e60f3  build/eco/flow/yice_chan/7_final.spef
a2953e416a9ee41f45d0085b8cbbf346  build/eco/flow/yice_top/7_final.def
88a92e9e7c1021c3cb4da1e2194af784  build/eco/flow/yice_top/7_final.v
9aaf7fa669e3f51becd5045746c88c0c  build/eco/flow/yice_top/7_final.spef
1150c180c94c535fe45983b5976c7301  build/eco/flow/yice_chan/yice_chan.lef
b36370f79cf1b4950d8a68f1ea376542  build/eco/flow/yice_chan/yice_chan_ss.lib
9d60c50c9e3ca0161bf8ecc1360e5e0d  build/eco/flow/yice_chan/yice_chan_tt.lib
a4e142d2a5426b404091027d57b198d2  build/eco/flow/yice_chan/yice_chan_ff.lib
