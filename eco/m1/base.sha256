e673af05660af3553407a64e58754665bb1554bbf0dacc64c6e8405467da6942  build/pnr/atsugi_fmc/final.gds
2377a7dd1d9b68ed194f92a61ac7878b7e35cbe950c6e285fff9ac570f6f3a6e  build/pnr/atsugi_fmc_revb/final.gds
