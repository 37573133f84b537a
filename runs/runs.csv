run,level,stage,rtl,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,utilization_pct,record
decoder-place-1,hawfinch_decoder,placed,rtl/,1.616,0.000,0.282,0,not run,31427,not recorded,56.1,
decoder-place-2,hawfinch_decoder,placed,rtl/,1.874,0.000,0.296,0,not run,32333,596016,56.6,
decoder-place-3,hawfinch_decoder,placed,rtl/,2.003,0.000,0.296,0,not run,32288,596279,61.8,placement-baseline.rst
chip-place-1,hawfinch_chip,placed,rtl/ and the scan-out stand-in,-0.995,-2.164,-0.692,0,not run,20101,not recorded,65.3,chip-place-timing.rst
chip-place-2,hawfinch_chip,placed,rtl/ and the scan-out stand-in,-0.498,-0.929,-0.693,0,not run,19812,not recorded,65.2,chip-place-timing.rst
chip-place-3,hawfinch_chip,placed,rtl/ and the scan-out stand-in,1.204,0.000,-2.112,0,not run,19687,not recorded,65.2,chip-place-timing.rst
chip-pdn-1,hawfinch_chip,placed,rtl/ and the scan-out stand-in,0.278,0.000,-2.063,0,not run,19768,not recorded,65.2,chip-pdn-macro-vias.rst
chip-place-4,hawfinch_chip,placed,rtl/ and the scan-out stand-in,1.451,0.000,-2.002,0,not run,19729,not recorded,65.2,chip-place-stations.rst
chip-place-5,hawfinch_chip,placed,rtl/ and the scan-out stand-in,1.193,0.000,-2.096,0,not run,19527,not recorded,65.2,chip-place-stations.rst
chip-place-6,hawfinch_chip,placed,rtl/ and the scan-out stand-in,-1.616,-3.801,-2.190,0,not run,19321,not recorded,65.1,chip-place-stations.rst
chip-place-7,hawfinch_chip,placed,rtl/ and the scan-out stand-in,1.368,0.000,-2.201,0,not run,19676,not recorded,65.2,chip-place-stations.rst
chip-place-8,hawfinch_chip,placed,rtl/ and the scan-out stand-in,1.377,0.000,-2.289,0,not run,18320,399173,65.2,
chip-place-9,hawfinch_chip,placed,rtl/ and the scan-out stand-in,1.495,0.000,-3.117,1,not run,18459,400924,63.7,placement-baseline.rst
chip-place-10,hawfinch_chip,placed,rtl/ and the scan-out stand-in,1.407,0.000,-2.500,0,not run,18013,397205,63.7,placement-baseline.rst
flat-1,hawfinch_chip with hawfinch_decoder,placed,rtl/,1.210,0.000,-2.628,not run,not run,50286,992662,not recorded,flat-timing.rst
decoder-cts-1,hawfinch_decoder,cts,rtl/,1.952,0.000,0.071,0,not run,33815,624544,64.7,decoder-layout.rst
decoder-cts-2,hawfinch_decoder,cts,rtl/,1.849,0.000,0.073,0,not run,33124,not recorded,63.9,decoder-layout.rst
decoder-grt-2,hawfinch_decoder,grt,rtl/,1.842,0.000,0.091,1,not run,33936,not recorded,64.5,decoder-layout.rst
decoder-grt-3,hawfinch_decoder,grt,rtl/,2.026,0.000,0.089,0,not run,33999,621664,64.4,decoder-layout.rst
decoder-route-1,hawfinch_decoder,route,rtl/,not timed,not timed,not timed,0,2,33999,621664,64.4,decoder-layout.rst
decoder-final-1,hawfinch_decoder,final,rtl/,2.036,0.000,0.112,0,0,33999,621664,64.4,decoder-layout.rst
decoder-signoff-4,hawfinch_decoder,signoff,rtl/,1.857,0.000,0.086,0,0,33999,621664,64.4,decoder-layout.rst
chip-grt-1,hawfinch_chip,grt,rtl/,0.862,0.000,0.055,5,not run,20300,not recorded,64.4,chip-route.rst
chip-grt-2,hawfinch_chip,grt,rtl/,0.872,0.000,0.059,3,not run,20348,not recorded,64.4,chip-route.rst
chip-grt-4,hawfinch_chip,grt,rtl/,0.845,0.000,0.027,0,not run,20141,not recorded,64.4,chip-route.rst
chip-final-1,hawfinch_chip,final,rtl/,0.254,0.000,0.113,0,0,20457,not recorded,64.4,chip-route.rst
chip-final-2,hawfinch_chip,final,rtl/,0.124,0.000,0.107,0,0,20762,443871,64.4,chip-route.rst
chip-signoff-1,hawfinch_chip,signoff,rtl/,not recorded,not recorded,-2.228,0,not finished,20457,not recorded,64.4,chip-signoff.rst
chip-signoff-3,hawfinch_chip,signoff,rtl/,0.605,0.000,-2.012,0,52072,20762,443871,64.4,chip-signoff.rst
chip-signoff-4,hawfinch_chip,signoff decks,rtl/,not run,not run,not run,0,5,20762,443871,64.4,chip-signoff.rst
flat-2,hawfinch_chip with hawfinch_decoder,final,rtl/,0.030,0.000,-2.063,not run,not run,not recorded,not recorded,not recorded,flat-timing.rst
chip-place-11,hawfinch_chip,placed,rtl/,not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,not recorded,chip-floorplan-3280.rst
chip-place-12,hawfinch_chip,placed,rtl/,not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,not recorded,chip-floorplan-3280.rst
chip-grt-6,hawfinch_chip,grt,rtl/,not recorded,not recorded,not recorded,0,not run,not recorded,not recorded,not recorded,chip-floorplan-3280.rst
chip-place-13,hawfinch_chip,placed,rtl/,not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,not recorded,chip-floorplan-3280.rst
chip-grt-7,hawfinch_chip,grt,rtl/,not recorded,not recorded,not recorded,0,not run,not recorded,not recorded,not recorded,chip-floorplan-3280.rst
chip-place-14,hawfinch_chip,placed,rtl/,0.644,0.000,-1.391,1,not run,not recorded,not recorded,not recorded,chip-floorplan-3280.rst
chip-cts-9,hawfinch_chip,cts,rtl/,0.337,0.000,0.052,0,not run,not recorded,not recorded,not recorded,chip-floorplan-3280.rst
chip-shift-3,hawfinch_chip,shift,rtl/,22.250,0.000,0.052,0,not run,not recorded,not recorded,not recorded,chip-floorplan-3280.rst
chip-grt-8,hawfinch_chip,grt,rtl/,0.965,0.000,0.058,0,not run,not recorded,not recorded,not recorded,chip-floorplan-3280.rst
decoder-place-4,hawfinch_decoder,placed,rtl/,1.688,0.000,0.383,0,not run,32628,597633,62.0,closure-layout.rst
decoder-cts-3,hawfinch_decoder,cts,rtl/,1.609,0.000,0.111,0,not run,33539,619124,64.2,closure-layout.rst
decoder-grt-4,hawfinch_decoder,grt,rtl/,1.608,0.000,0.112,0,not run,34131,623891,64.7,closure-layout.rst
decoder-final-2,hawfinch_decoder,final,rtl/,1.590,0.000,0.108,0,0,34131,623891,64.7,closure-layout.rst
chip-place-15,hawfinch_chip,placed,rtl/,1.139,0.000,-1.184,0,not run,17219,389479,57.8,closure-layout.rst
chip-cts-10,hawfinch_chip,cts,rtl/,0.288,0.000,0.054,0,not run,19592,434932,58.5,closure-layout.rst
chip-shift-4,hawfinch_chip,shift,rtl/,21.813,0.000,0.064,0,not run,19699,436661,58.5,closure-layout.rst
chip-grt-9,hawfinch_chip,grt,rtl/,0.888,0.000,0.017,0,not run,20225,440750,58.6,closure-layout.rst
chip-final-3,hawfinch_chip,final,rtl/,0.897,0.000,0.079,0,0,20225,440750,58.6,closure-layout.rst
flat-3,hawfinch_chip with hawfinch_decoder,final,rtl/,0.885,0.000,-0.020,not run,not run,not recorded,not recorded,not recorded,closure-layout.rst
decoder-signoff-5,hawfinch_decoder,signoff,rtl/,1.528,0.000,0.093,0,0,34131,623891,64.7,closure-layout.rst
decoder-signoff-6,hawfinch_decoder,signoff,rtl/,1.528,0.000,0.093,0,0,34131,623891,64.7,closure-layout.rst
chip-final-4,hawfinch_chip,final,rtl/,0.691,0.000,0.079,0,0,20226,440765,58.6,closure-layout.rst
flat-4,hawfinch_chip with hawfinch_decoder,final,rtl/,0.662,0.000,0.054,not run,not run,not recorded,not recorded,not recorded,closure-layout.rst
chip-signoff-6,hawfinch_chip,signoff,rtl/,0.796,0.000,0.030,0,0,20226,440765,58.6,closure-layout.rst
decoder-fill-1,hawfinch_decoder,signoff decks,rtl/,not run,not run,not run,0,97,not recorded,not recorded,not recorded,partition-fill.rst
decoder-fill-2,hawfinch_decoder,signoff decks,rtl/,not run,not run,not run,0,0,not recorded,not recorded,not recorded,partition-fill.rst
chip-fill-1,hawfinch_chip,gds,rtl/,not run,not run,not run,0,not run,not recorded,not recorded,not recorded,partition-fill.rst
chip-fill-decks-1,hawfinch_chip,signoff decks,rtl/,not run,not run,not run,0,0,not recorded,not recorded,not recorded,partition-fill.rst
chip-signoff-7,hawfinch_chip,signoff lvs and levels,rtl/,not run,not run,not run,0,not run,20226,440765,58.6,closure-layout.rst
release-1,both levels,signoff,rtl/,0.796,0.000,0.030,0,0,20226,440765,58.6,closure-layout.rst
chip-signoff-8,hawfinch_chip,signoff power,rtl/,not run,not run,not run,0,not run,20226,440765,58.6,closure-layout.rst
release-2,hawfinch_chip,signoff,rtl/,0.796,0.000,0.030,0,0,20226,440765,58.6,closure-layout.rst
work-1,both levels,signoff,rtl/,0.796,0.000,0.030,0,0,20226,440765,58.6,corner-parasitics.rst
signoff-probe-decoder,hawfinch_decoder,signoff parasitics,rtl/,not run,not run,not run,not run,not run,34131,623891,64.7,corner-parasitics.rst
release-3,hawfinch_decoder,signoff,rtl/,1.527,0.000,0.093,0,0,34131,623891,64.7,release-1.0.rst
release-3,hawfinch_chip,signoff,rtl/,0.722,0.000,0.045,0,0,20415,444241,58.6,release-1.0.rst
release-4,hawfinch_decoder,signoff,rtl/,1.527,0.000,0.093,0,0,34131,623891,64.7,release-1.0.rst
release-4,hawfinch_chip,signoff,rtl/,0.722,0.000,0.045,0,0,20415,444241,58.6,release-1.0.rst
release-4-record,both levels,signoff record,rtl/,0.722,0.000,0.045,not run,not run,20415,444241,58.6,release-1.0.rst
bench2,both levels,signoff function,rtl/,not run,not run,not run,not run,not run,not recorded,not recorded,not recorded,release-1.0.rst
exp-1,hawfinch_chip,final,rtl/,0.312,0.000,0.073,0,0,20189,440865,58.6,release-2.0.rst
spares-1,hawfinch_decoder,placed,rtl/,1.812,0.000,0.384,0,not run,33060,603469,62.6,release-2.0.rst
spares-1,hawfinch_chip,placed,rtl/,1.291,0.000,-1.050,0,not run,16380,389505,57.8,release-2.0.rst
spares-1,hawfinch_decoder,final,rtl/,1.748,0.000,0.107,0,0,34678,630789,65.4,release-2.0.rst
ties-1,hawfinch_chip,final,rtl/,-2.529,-2.529,0.078,0,0,20350,442597,58.6,release-2.0.rst
ties-2,hawfinch_chip,final,rtl/,0.881,0.000,0.079,0,0,18454,427730,58.4,release-2.0.rst
int-1,hawfinch_decoder,final,rtl/,1.748,0.000,0.107,0,0,34678,630789,65.4,release-2.0.rst
int-1,hawfinch_chip,final,rtl/,0.182,0.000,0.068,0,0,19735,444361,58.6,release-2.0.rst
exp-2,hawfinch_chip,final,rtl/,0.508,0.000,0.064,0,0,19555,442637,58.6,release-2.0.rst
release-6,hawfinch_decoder,signoff,rtl/,1.588,0.000,0.097,0,0,34678,630789,65.4,release-2.0.rst
release-6,hawfinch_chip,signoff,rtl/,0.667,0.000,0.038,0,2,19555,442637,58.6,release-2.0.rst
dev-7,hawfinch_chip,signoff,rtl/,0.758,0.000,0.060,0,0,19150,440066,58.6,release-2.0.rst
release-7,hawfinch_decoder,signoff,rtl/,1.588,0.000,0.097,0,0,34678,630789,65.4,release-2.0.rst
release-7,hawfinch_chip,signoff,rtl/,0.758,0.000,0.060,0,0,19150,440066,58.6,release-2.0.rst
eco2-1,hawfinch_chip,signoff,build/eco/src/rtl/,0.758,0.000,0.058,0,0,19150,440066,58.6,eco-2.rst
release-8,hawfinch_decoder,signoff,rtl/,1.588,0.000,0.097,0,0,34678,630789,65.4,eco-2.rst
release-8,hawfinch_chip,signoff,rtl/,0.758,0.000,0.060,0,0,19150,440066,58.6,eco-2.rst
release-8,hawfinch_chip-eco2,signoff,build/eco/src/rtl/,0.758,0.000,0.058,0,0,19150,440066,58.6,eco-2.rst
r3-1,hawfinch_chip,final,rtl/,-0.195,-0.195,0.078,0,0,19512,444566,58.6,release-3.0.rst
r3-2,hawfinch_chip,final,rtl/,0.204,0.000,0.078,0,0,19517,444544,58.6,release-3.0.rst
r3-3,hawfinch_chip,final,rtl/,0.206,0.000,0.076,0,0,19546,445018,58.6,release-3.0.rst
r3-4,hawfinch_chip,final,rtl/,-0.067,-0.067,0.076,0,0,not recorded,not recorded,58.6,release-3.0.rst
r3-5,hawfinch_chip,final,rtl/,0.054,0.000,0.076,0,0,not recorded,not recorded,58.6,release-3.0.rst
r3-6,hawfinch_chip,final,rtl/,-0.464,-0.464,0.079,0,0,not recorded,not recorded,not recorded,release-3.0.rst
r3-7,hawfinch_chip,final,rtl/,-0.738,-0.738,0.078,0,0,not recorded,not recorded,not recorded,release-3.0.rst
r3-8,hawfinch_chip,final,rtl/,-0.232,-0.232,0.079,0,0,not recorded,not recorded,not recorded,release-3.0.rst
r3-9,hawfinch_chip,final,rtl/,0.333,0.000,0.078,0,0,19566,445212,58.6,release-3.0.rst
r3-10,hawfinch_chip,final,rtl/,0.329,0.000,0.080,0,0,19564,445346,58.6,release-3.0.1.rst
