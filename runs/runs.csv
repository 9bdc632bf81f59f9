run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile-place-1,7cec3cd,rls_tile,place,-81.6,-4562.8,15.6,,,7692.3,46508
tile-place-2,716b6b7,rls_tile,place,28.2,0.0,18.4,,,7571.1,46859
tile-place-3,f21e5e7,rls_tile,place,-57.1,-3344.5,19.1,,,7544.1,46988
tile-place-3h,f21e5e7,rls_tile,place,18.6,0.0,,,,,
tile-place-4,532c6a1,rls_tile,place,-4.6,-4.6,17.7,,,7486.7,46165
tile-place-5,e94493b,rls_tile,place,17.7,0.0,18.6,,,7491.7,46385
tile-cts-5,e94493b,rls_tile,cts,10.3,0.0,10.0,,,7679.1,47613
tile-route-5,b4d39fa,rls_tile,route,28.1,0.0,8.7,25,0,7723.6,48131
top-place-1,c9ba929,rls_solver,place,-67.9,-224.8,29.4,,,2927.2,23113
tile-signoff-1,36d8c5c,rls_tile,signoff,28.1,0.0,8.7,,0,7723.6,48131
tile-signoff-2,36d8c5c,rls_tile,signoff,28.1,0.0,8.7,,0,7723.6,48131
tile-signoff-3,9e71fb6,rls_tile,signoff,28.1,0.0,8.7,,0,7723.6,48131
top-cts-1,b55cd75,rls_solver,cts,0.3,0.0,3.3,,,3282.2,26430
top-grt-1,b55cd75,rls_solver,grt,-0.0,-0.0,-12.7,23,,4448.3,39763
top-route-1,b55cd75,rls_solver,route,10.9,0.0,3.0,23,0,4473.5,40037
top-signoff-1,cf1c2a6,rls_solver,signoff,5.1,,-25.5,,0,4425.9,39703
top-signoff-2,b55cd75,rls_solver,signoff,11.3,,0.7,,0,4473.6,40037
top-ir-2,219dd7e,rls_solver,ir,,,,,,,
top-route-2,6c018d3,rls_solver,route,14.5,0.0,2.8,,0,,
flat-timing-1,6c018d3,rls_solver,flat,-91.7,-12663.0,5.3,,,,
top-route-3,51aaf64,rls_solver,route,8.5,0.0,2.9,,0,4821.9,52278
flat-timing-2,51aaf64,rls_solver,flat,-21.6,-3817.8,1.3,,,,
top-route-4,769baf1,rls_solver,route,13.8,0.0,3.7,,0,4802.2,52016
flat-timing-3,769baf1,rls_solver,flat,7.6,0.0,4.6,,,,
tile-signoff-4,51aaf64,rls_tile,signoff,28.1,,8.7,,0,7723.6,48131
rtl-freeze,8bdc97e,both,freeze,,,,,,,
top-signoff-3,9ea332c,rls_solver,signoff,7.3,,1.7,,0,4395.6,
tile-route-6,b361964,rls_tile,route,,,,,,,
tile-route-7,b361964,rls_tile,route,,,,,,,
tile-route-8,fc01ebb,rls_tile,route,11.4,0.0,7.9,,0,7786.3,47307
tile-ir-1,fc01ebb,rls_tile,ir,,,,,,,
tile-signoff-5,fc01ebb,rls_tile,signoff,19.7,,,,0,7786.3,
top-route-10,62f460b,rls_solver,route,29.0,0.0,9.0,,0,,
flat-timing-8,62f460b,rls_solver,flat,,,,,,,
top-route-11,07ee11b,rls_solver,route,18.2,0.0,5.7,,0,,
flat-timing-9,07ee11b,rls_solver,flat,13.7,0.0,14.2,,,,
top-route-13,07ee11b,rls_solver,route,-1.9,-1.9,,,0,,
flat-timing-10,07ee11b,rls_solver,flat,-8.9,,7.9,,,,
top-route-14,a1d1e20,rls_solver,route,5.2,0.0,9.0,,0,,
flat-timing-11,a1d1e20,rls_solver,flat,13.7,0.0,7.9,,,,
top-timing-14,a1d1e20,rls_solver,signoff,17.5,,7.9,,,,
tile-signoff-6,c9b3938,rls_tile,signoff,19.7,,8.0,,0,7786.3,47307
release-1.0,08a0dfd,rls_tile,signoff,19.7,,8.0,,0,7786.3,47307
release-1.0,08a0dfd,rls_solver,signoff,17.5,,7.9,,0,4561.2,38275
release-1.0,08a0dfd,rls_solver,flat,13.7,0.0,7.9,,,,
top-ir-3,08a0dfd,rls_solver,ir,,,,,,,
top-sramclock-1,9cd213c,rls_solver,route,16.0,0.0,9.0,,0,,
top-ir-4,08a0dfd,rls_solver,ir,,,,,,,
release-1.0-power,08a0dfd,rls_solver,power,,,,,,,
power-attempt-1,483ab63,rls_tile,place,20.7,0.0,,,,7576.2,45996
release-1.0.1,661f83c,rls_tile,signoff,19.7,,8.0,,0,7786.3,47307
release-1.0.1,661f83c,rls_solver,signoff,17.5,,7.6,,0,4546.9,38102
release-1.0.1,661f83c,rls_solver,flat,13.7,0.0,7.9,,,,
handoff-sdc-2,b6cc999,rls_solver,handoff,,,,,,,
timer-compare-1,d91587d,rls_tile,timer-compare,19.7,,,,,,
release-1.1,275cf47,rls_tile,signoff,22.5,,8.7,,0,7695.3,47349
release-1.1,275cf47,rls_solver,signoff,15.8,,6.5,,0,4309.7,37090
release-1.1,275cf47,rls_solver,flat,10.8,0.0,8.1,,,,
release-1.1.1,43d381d,rls_tile,signoff,22.5,,8.7,,0,7695.3,47349
release-1.1.1,43d381d,rls_solver,signoff,15.8,,6.5,,0,4309.7,37090
release-1.1.1,43d381d,rls_solver,flat,10.8,0.0,8.1,,,,
release-1.1.1,7d11211,rls_solver,handoff,,,,,,,
release-1.1.1,7d11211,rls_tile,timing-report,22.5,0.0,8.7,,,,
release-1.1.1,7d11211,rls_solver,timing-report,15.8,0.0,6.5,,,,
tile-tree-1,e5e9716,rls_tile,route,15.6,0.0,7.3,,0,7725.1,47913
release-1.2-wide,70faf10,rls_tile,signoff,22.5,,8.7,,0,7695.3,47349
release-1.2-wide,70faf10,rls_solver,signoff,-18.9,,-21.0,,0,4069.0,
release-1.2,2843e09,rls_tile,signoff,22.5,,8.7,,0,7695.3,47349
release-1.2,2843e09,rls_solver,signoff,12.6,,5.5,,0,4053.1,33651
release-1.2,2843e09,rls_solver,flat,16.3,0.0,5.9,,,,
release-1.2,bf77df4,rls_solver,handoff,,,,,,,
release-1.2,bf77df4,rls_tile,timing-report,22.5,0.0,8.7,,,,
release-1.2,bf77df4,rls_solver,timing-report,12.6,0.0,5.5,,,,
clock-1,28d7975,rls_solver,route,18.1,0.0,6.9,,,,
clock-2,28d7975,rls_solver,route,19.2,0.0,5.7,,,,
clock-3,28d7975,rls_solver,route,16.1,0.0,9.0,,,,
clock-4,28d7975,rls_solver,route,16.8,0.0,5.2,,,,
clock-5,28d7975,rls_solver,route,17.9,0.0,10.0,,,,
clock-6,774659b,rls_solver,route,16.9,0.0,6.7,,,,
clock-7,774659b,rls_solver,route,16.6,0.0,9.7,,,,
clock-8,774659b,rls_solver,route,25.6,0.0,9.7,,,,
release-1.3,757cb7c,rls_tile,signoff,22.5,,8.7,,0,7695.3,47349
release-1.3,757cb7c,rls_solver,signoff,9.6,,9.1,,0,4051.0,34306
release-1.3,757cb7c,rls_solver,flat,16.3,0.0,9.2,,,,
release-1.3,cc00258,rls_solver,handoff,,,,,,,
release-1.3,cc00258,rls_tile,timing-report,22.5,0.0,8.7,,,,
release-1.3,cc00258,rls_solver,timing-report,9.6,0.0,9.1,,,,
