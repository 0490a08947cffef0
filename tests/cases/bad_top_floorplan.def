# ------------------------------------------------------------------------------
# bad_top_floorplan.def
# Top floorplan with a channel the floorplan check must find
# ------------------------------------------------------------------------------
# Fault: the partitions of column 2 (u_slice4, u_slice5) stand 4 um east of their
# place, so the channel west of them is 14 um wide and the one east of them 6 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tps_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 521748 197860 ) ;
ROW ROW_267 asap7sc7p5t 0 72630 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 0 72900 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 0 73170 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 0 73440 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 0 73710 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 0 73980 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 0 74250 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 0 74520 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 0 74790 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 0 75060 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 0 75330 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 0 75600 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 0 75870 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 76140 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 0 76410 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 0 76680 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 0 76950 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 0 77220 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 0 77490 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 0 77760 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 0 78030 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 0 78300 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 0 78570 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 0 78840 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 0 79110 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 0 79380 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 0 79650 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 0 79920 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 0 80190 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 0 80460 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 0 80730 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 0 81000 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 0 81270 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 0 81540 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 0 81810 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 0 82080 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 0 82350 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 0 82620 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 0 82890 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 0 83160 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 0 83430 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 0 83700 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 0 83970 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 0 84240 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 0 84510 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 0 84780 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 0 85050 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 0 85320 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 0 85590 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 0 85860 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 0 86130 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 0 86400 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 86670 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 86940 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 0 87210 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 0 87480 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 0 87750 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 0 88020 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 0 88290 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 0 88560 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 0 88830 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 0 89100 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 0 89370 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 0 89640 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 0 89910 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 0 90180 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 0 90450 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 0 90720 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 0 90990 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 0 91260 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 0 91530 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 0 91800 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 0 92070 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 0 92340 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 0 92610 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 0 92880 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 0 93150 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 0 93420 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 0 93690 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 0 93960 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 0 94230 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 0 94500 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 0 94770 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 0 95040 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 0 95310 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 0 95580 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 0 95850 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 0 96120 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 0 96390 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 0 96660 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 0 96930 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 0 97200 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 0 97470 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 0 97740 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 0 98010 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 0 98280 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 0 98550 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 0 98820 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 0 99090 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 0 99360 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 0 99630 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 0 99900 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 0 100170 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 0 100440 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 0 100710 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 0 100980 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 0 101250 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 0 101520 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 0 101790 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 0 102060 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 0 102330 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 0 102600 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 0 102870 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 0 103140 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 0 103410 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 0 103680 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 0 103950 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 0 104220 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 0 104490 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 0 104760 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 0 105030 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 0 105300 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 0 105570 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 0 105840 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 0 106110 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 0 106380 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 0 106650 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 0 106920 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 0 107190 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 0 107460 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 0 107730 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 0 108000 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 0 108270 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 0 108540 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 0 108810 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 0 109080 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 0 109350 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 0 109620 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 0 109890 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 0 110160 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 0 110430 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 0 110700 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 0 110970 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 0 111240 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t 0 111510 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t 0 111780 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t 0 112050 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 0 112320 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 0 112590 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 0 112860 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 0 113130 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t 0 113400 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t 0 113670 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t 0 113940 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t 0 114210 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t 0 114480 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t 0 114750 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 0 115020 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t 0 115290 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t 0 115560 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t 0 115830 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 0 116100 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 0 116370 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t 0 116640 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 0 116910 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 0 117180 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t 0 117450 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 0 117720 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 0 117990 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 0 118260 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t 0 118530 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 0 118800 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t 0 119070 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 0 119340 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t 0 119610 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_442 asap7sc7p5t 0 119880 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t 0 120150 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_444 asap7sc7p5t 0 120420 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_445 asap7sc7p5t 0 120690 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_446 asap7sc7p5t 0 120960 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 0 121230 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t 0 121500 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t 0 121770 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 0 122040 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_451 asap7sc7p5t 0 122310 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_452 asap7sc7p5t 0 122580 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_453 asap7sc7p5t 0 122850 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_454 asap7sc7p5t 0 123120 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 0 123390 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 0 123660 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_457 asap7sc7p5t 0 123930 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t 0 124200 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_459 asap7sc7p5t 0 124470 FS DO 9662 BY 1 STEP 54 0 ;
ROW ROW_460 asap7sc7p5t 0 124740 N DO 9662 BY 1 STEP 54 0 ;
ROW ROW_461 asap7sc7p5t 0 125010 FS DO 9662 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_slice0 tps_slice + PLACED ( 2000 125390 ) FS ;
    - u_slice1 tps_slice + PLACED ( 2000 2000 ) N ;
    - u_slice2 tps_slice + PLACED ( 133932 125390 ) FS ;
    - u_slice3 tps_slice + PLACED ( 133932 2000 ) N ;
    - u_slice4 tps_slice + PLACED ( 269864 125390 ) FS ;
    - u_slice5 tps_slice + PLACED ( 269864 2000 ) N ;
    - u_slice6 tps_slice + PLACED ( 397796 125390 ) FS ;
    - u_slice7 tps_slice + PLACED ( 397796 2000 ) N ;
    - u_pt_stage0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 72630 ) FS ;
    - u_pt_stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 516348 72630 ) FS ;
    - u_dispatch BUFx2_ASAP7_75t_R + PLACED ( 260874 72630 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -384 ) ( 12 0 )
        + PLACED ( 260874 197860 ) N ;
    - dep0_valid + NET dep0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 384 )
        + PLACED ( 130437 0 ) N ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 384 12 )
        + PLACED ( 0 98930 ) N ;
    - pt_out[0] + NET pt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -384 -12 ) ( 0 12 )
        + PLACED ( 521748 98930 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ;
    - dep0_valid ( PIN dep0_valid ) ;
    - pt_in[0] ( PIN pt_in[0] ) ;
    - pt_out[0] ( PIN pt_out[0] ) ;
END NETS
END DESIGN
