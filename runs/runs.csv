run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
r01_synth,2026-12-24,synth,,,,,,8318.0,1d7006c
r02_place,2026-12-24,place,-1596.8,-10739911.9,-5.1,,,10161.9,1d7006c
r03_place,2026-12-24,place,-90.7,-168.7,-4.5,,,9674.1,be6f1eb (working tree)
r04a_place,2026-12-24,place,-102.7,-102.7,-4.9,,,9673.3,be6f1eb (working tree)
r04_place,2026-12-24,place,0.0,0.0,-4.5,,,9674.2,be6f1eb (working tree)
r05_place,2026-12-24,place,0.0,0.0,-4.8,0,,9672.9,124dcd3
r06a_cts,2026-12-25,cts (hold repair stopped),-5.9,-5.9,-57.1,,,,a845c2b
r06_cts,2026-12-25,cts,8.2,0.0,-46.5,,,12098,27801b6
r06_place,2026-12-25,place,0.0,0.0,-6.5,,,9720.3,f9def28
r07_place,2026-12-25,place,0.0,0.0,-6.5,,,9744.6,e08d758
r08_place,2026-12-25,place,0.0,0.0,-6.5,,,9574.7,89c3b9f
r09_place,2026-12-25,place,0.0,0.0,-6.5,,,9574.7,6db3b82
r10_cts,2026-12-25,cts,9.5,0.0,-9.2,,,24504,bbb65b4
r11_grt,2026-12-25,grt,9.8,0.0,5.0,0,,24530,29149ad
r12_route,2026-12-25,route,,,,0,0,24530,8fa76cd
r13_signoff,2026-12-25,signoff,1.8,0.0,-0.9,0,0,24530,579c185
r15_rtl,2026-12-25,place,9.4,0.0,12.9,,,9726.3,6c1bc6c
r15_grt,2026-12-25,grt,11.5,0.0,4.1,0,,24644,240ad6d
r15_signoff,2026-12-25,signoff,-6.0,-10.6,-7.3,0,0,24644,240ad6d
r15_trunks,2026-12-25,route,5.0,,-5.9,0,0,24648,c268da7
r15_eco,2026-12-25,eco,16.1,0.0,0.6,,0,24547,b79a0ee
r16_grt,2026-12-25,grt,15.3,0.0,4.7,0,,24564,4eb29f7
r16_eco,2026-12-25,eco,46.1,0.0,2.3,,0,24628,082921f
r16_signoff,2026-12-25,signoff,44.0,0.0,0.1,0,1099,24628,082921f
r17_grt,2026-12-25,grt,11.9,0.0,4.5,0,,24564,6bffab8
r17_eco,2026-12-25,eco,23.5,0.0,2.0,,0,24628,6bffab8
r17_signoff,2026-12-25,signoff,21.9,0.0,-0.045,0,0,24628,6bd65c5
r18_trial_eco,2026-12-25,eco,23.6,0.0,5.0,,0,24659,0a1fd65
r18_trial_trunks,2026-12-25,route,,,,0,0,,0a1fd65
r18_grt,2026-12-25,grt,11.9,0.0,4.5,0,,24620,0a1fd65
r18_eco,2026-12-25,eco,31.3,0.0,5.0,,0,24654,0a1fd65
r18_signoff,2026-12-25,signoff,29.2,0.0,1.2,0,0,24654,406b010
r19_signoff,2026-12-25,signoff,29.2,0.0,1.2,0,0,24654,13bd14a
r20_trial_b_cts,2026-12-25,cts,9.0,0.0,2.7,,,23249,e0c6cb2
r20_trial_b_grt,2026-12-25,grt,12.5,0.0,4.9,0,,23304,e0c6cb2
r20_cts,2026-12-25,cts,11.2,0.0,3.3,,,23287,e0c6cb2
r20_grt,2026-12-25,grt,12.9,0.0,4.8,0,,23344,e0c6cb2
r20_eco,2026-12-25,eco,36.0,0.0,5.0,,0,23384,e0c6cb2
r20_signoff,2026-12-25,signoff,27.0,0.0,5.0,0,0,23384,e0c6cb2
r21_cts,2026-12-26,cts,23.1,0.0,3.0,,,23479,281f559
r21_grt,2026-12-26,grt,16.4,0.0,0.6,0,,23528,5b81ef6
r21_eco,2026-12-26,eco,37.3,0.0,2.3,,0,23595,5b81ef6
r21_signoff,2026-12-26,signoff,60.3,0.0,0.2,0,0,23595,d437d80
r22_cts,2026-12-26,cts,10.4,0.0,3.3,,,23495,ae6e530
r22_grt,2026-12-26,grt,6.5,0.0,-10.7,0,,23552,ae6e530
r22_eco,2026-12-26,eco,13.4,0.0,5.0,,0,23617,ae6e530
r22_signoff,2026-12-26,signoff,63.2,0.0,5.0,0,0,23617,ae6e530
r23_cts,2026-12-26,cts,23.1,0.0,3.0,,,23479,3617e51
r23_grt,2026-12-26,grt,11.0,0.0,0.5,0,,23533,3617e51
r23_eco,2026-12-26,eco,30.5,0.0,4.7,,0,23603,3617e51
r23_signoff,2026-12-26,signoff,20.9,0.0,4.7,0,0,23603,3617e51
r24_signoff,2026-12-26,signoff,54.8,0.0,4.2,0,0,,1d1445a
r25_signoff,2026-12-26,signoff,56.2,0.0,4.1,0,0,,08b6ba4
r26_signoff,2026-12-26,signoff,21.1,0.0,4.7,0,0,,56793cc
r27_signoff,2026-12-26,signoff,53.5,0.0,3.7,0,0,,7ebdf3e
r27_rev2,2026-12-26,signoff,52.9,0.0,3.8,0,0,,7ebdf3e
r28_rev2,2026-12-26,signoff,13.9,0.0,4.3,0,0,,711e3a2
r29_signoff,2026-12-26,signoff,81.1,0.0,5.0,0,0,,24a8022
r29_rev2,2026-12-26,signoff,67.7,0.0,5.0,0,0,,24a8022
r30_binner4_pass1,2026-12-26,signoff,86.2,0.0,-5.2,0,0,7833.7,working tree (RTL before 7820bb7)
r30_binner4,2026-12-26,signoff,37.9,0.0,0.8,0,0,7832.3,5c81b2e flow and 7820bb7 RTL; sign-off at a671ec3
r31_signoff,2026-12-27,signoff,30.4,0.0,4.9,0,0,10792.6,f6e9ff7 (sign-off from 95e0009)
r31_rev2,2026-12-27,eco,,,,,43,,f6e9ff7 (metal ECO route ended with 43 violations)
r31_binner4,2026-12-27,signoff,37.9,0.0,4.9,0,0,7834.6,f6e9ff7 (spare check failed; superseded by r32)
r32_binner4,2026-12-27,signoff,37.9,0.0,4.9,0,0,7834.6,aba8f8a (sign-off from 95e0009)
r33_rev2,2026-12-27,signoff,30.1,0.0,4.9,0,0,10792.6,7d86b8e on r31's revision 1 (metal ECO, two held-route sessions)
r34_binner,2026-12-27,signoff,28.9,0.0,5.0,0,0,10789.1,c5f5ccf (layout of adbed9d with the same stage inputs; sign-off from a clone beside the lock)
r34_rev2,2026-12-27,signoff,10.1,0.0,3.8,0,0,10789.1,c5f5ccf on r34's revision 1 (metal ECO of adbed9d; two held-route sessions)
r34_binner4,2026-12-27,signoff,12.2,0.0,5.0,0,0,7870.6,c5f5ccf (sign-off from a clone beside the lock)
