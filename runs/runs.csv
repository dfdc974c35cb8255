run,date,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,commit,note
bank-route-1,2026-12-20,bank,detailed route,0.0114,0.0,0.0092,1,13,1915.0,0ebe57e,"10 um pin channels, light channel mouths, own register file clock driver; WNS at SS and hold at FF after the tree, with placement estimates"
bank-route-2,2026-12-20,bank,final layout and views,0.0415,0.0,0.0090,0,0,1886.9,db651f8,"M3, M4 and M5 blockages along the register file pin edges, port buffers on the scan outputs; WNS at SS and hold at FF from sign-off on the extracted final layout"
