run,stage,wns_ns,tns_ns,hold_ns,overflow_edges,drc,area_um2
synthesis,synthesis,0.06,,,,,1476246
route-first,detail-place,0.806,0.000,-0.165,,,1649341
route-first,cts,0.978,0.000,0.095,,,1679763
route-first,global-route,0.795,0.000,0.083,2,,1682240
route-first-m3,global-route,,,,1,,1682781
route-first,final,0.964,0.000,0.076,,0,1682305
route-first,signoff-timing,0.810,0.000,0.066,,,
signoff-first,signoff,0.810,0.000,0.066,,32,1682305
route-rows,detail-place,0.812,0.000,-0.173,,,1648672
route-rows,cts,0.924,0.000,0.099,,,1684047
route-rows,global-route,0.903,0.000,0.074,2,,1686257
route-rows,final,0.946,0.000,0.056,,0,1686322
route-rows,signoff-partial,0.640,0.000,0.061,,0,1686322
grt-reroute,global-route,,,,11,,
grt-metal2,global-route,,,,4,,
route-outline,detail-place,0.724,0.000,-0.238,,,1649766
route-outline,cts,1.005,0.000,0.082,,,1683887
route-outline,global-route,0.864,0.000,0.030,14,,1691192
route-outline,final,0.771,0.000,0.047,,0,1691252
signoff-outline,signoff,0.622,0.000,0.051,,12,1691252
route-final,detail-place,0.715,0.000,-0.230,,,1649626
route-final,cts,0.810,0.000,0.100,,,1682997
route-final,global-route,0.708,0.000,0.033,43,,1687785
route-final,final,0.715,0.000,0.015,,0,1687845
signoff-final,signoff,0.638,0.000,0.011,,0,1687845
grt-reserve,global-route,,,,0,,
route-reserve,detail-place,0.715,0.000,-0.230,,,1649626
route-reserve,cts,0.810,0.000,0.109,,,1682997
route-reserve,global-route,0.874,0.000,0.088,0,,1701886
route-reserve,final,0.877,0.000,0.054,,0,1701952
signoff-reserve,signoff,0.743,0.000,0.044,,0,1701952
signoff-pass,signoff,0.743,0.000,0.044,,0,1701952
signoff-release,signoff,0.743,0.000,0.044,,0,1701952
route-derive,final,,,,,,1682305
route-util1,final,0.860,0.000,0.063,,0,1684341
signoff-util1,signoff-partial,0.700,0.000,0.050,,0,1684341
route-util2,global-route,1.033,0.000,0.049,,,1692934
route-util2,final,1.090,0.000,0.003,,0,
route-util3,detail-place,0.715,0.000,-0.230,,,1649626
route-util3,cts,0.869,0.000,0.078,,,1682997
route-util3,global-route,0.850,0.000,0.073,0,,1683851
route-util3,final,0.875,0.000,0.065,,0,1683911
signoff-util3,signoff-partial,0.725,0.000,0.054,,0,1683911
signoff-1.0,signoff,0.725,0.000,0.054,,0,1683911
release-1.0,signoff,0.725,0.000,0.054,,0,1683911
signoff-repeat,signoff,0.725,0.000,0.054,,0,1683911
signoff-1.1,signoff,0.725,0.000,0.054,,0,1683911
release-1.1,signoff,0.725,0.000,0.054,,0,1683911
route-2.0-fixed-ties,final,1.015,0.000,0.033,,0,1689291
route-2.0,detail-place,1.026,0.000,-0.196,,,
route-2.0,cts,0.899,0.000,0.098,,,
route-2.0,global-route,1.113,0.000,0.097,2,,
route-2.0,final,1.186,0.000,0.071,,0,1683962
signoff-2.0,signoff,1.104,0.000,0.065,,0,1683962
release-2.0,signoff,1.104,0.000,0.065,,0,1683962
signoff-2.0b,signoff,1.104,0.000,0.065,,0,1683962
release-2.0b,signoff,1.104,0.000,0.065,,0,1683962
read-2.0-160,signoff-timing,-0.164,-1.911,0.065,,,1683962
attempt-1,signoff-timing,0.269,0.000,0.040,,,1698521
attempt-2,signoff-timing,0.125,0.000,0.066,,,1699335
exp-a,final,,,,,,1700792
exp-b,final,,,,,,1698131
exp-c,final,,,,,,1694565
exp-d,final,,,,,,1693598
exp-e,final,,,,,,1690711
exp-f,final,,,,,,1693564
exp-g,signoff-timing,-0.020,-0.029,0.061,,,1690597
exp-h,final,,,,,,1695755
exp-i,final,,,,,,1691889
exp-k,signoff-timing,-0.099,-0.247,0.046,,,1689694
exp-l,signoff-timing,0.007,0.000,0.053,,,1688971
exp-n,final,,,,,,1689142
exp-r,final,,,,,,1691421
exp-t,signoff-timing,-0.221,-1.262,0.050,,,1686918
attempt-3,signoff-timing,0.070,0.000,0.057,,,1687551
signoff-3.0,signoff,1.338,0.000,0.057,,0,1687551
signoff-3.0-160,signoff,0.070,0.000,0.057,,0,1687551
release-3.0,signoff,1.338,0.000,0.057,,0,1687551
release-3.0-160,signoff,0.070,0.000,0.057,,0,1687551
flow-3.2,eco,0.022,0.000,0.071,,,1691094
fix,eco,0.013,0.000,0.052,,0,1687534
signoff-3.2,signoff,1.333,0.000,0.058,,0,1687534
signoff-3.2-160,signoff,0.065,0.000,0.058,,0,1687534
release-3.2,signoff,1.333,0.000,0.058,,0,1687534
release-3.2-160,signoff,0.065,0.000,0.058,,0,1687534
