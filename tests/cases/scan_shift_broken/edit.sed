# Open the scan input of the first flop fed from inside a chain
0,/\.SI(_[0-9]*_));/s//.SI());/
