case,variant,lanes,seed,density,steps,guard,queue_depth,request_window,overlap_drain,percent,window,fill,compute,crossbar stall,feeder wait,staging wait,turnover and drain,startup,tail
sustained,A,2,1,0.5,64,4,8,4,0,73.66,11188.6,89.93,81.91,9.46,0.01,0.00,7.18,0.22,0.13
sustained,A,2,2,0.5,64,4,8,4,0,73.44,11127.6,89.65,81.92,9.37,0.00,0.00,7.79,0.23,0.12
sustained,A,2,3,0.5,64,4,8,4,0,73.90,10957.6,90.47,81.69,9.73,0.00,0.00,7.49,0.23,0.13
sustained,A,3,1,0.5,64,4,8,4,0,69.77,11752.6,89.64,77.84,10.86,0.00,0.00,9.90,0.22,0.12
sustained,A,3,2,0.5,64,4,8,4,0,69.45,11814.6,89.46,77.64,10.75,0.00,0.00,10.44,0.22,0.13
sustained,A,3,3,0.5,64,4,8,4,0,69.38,11747.6,89.86,77.21,10.93,0.00,0.00,10.52,0.22,0.11
sustained,A,4,1,0.5,64,4,8,4,0,66.98,12251.6,89.27,75.04,11.16,0.00,0.00,12.31,0.21,0.13
sustained,A,4,2,0.5,64,4,8,4,0,67.18,12242.6,89.16,75.36,11.01,0.00,0.00,12.67,0.21,0.11
sustained,A,4,3,0.5,64,4,8,4,0,66.92,12212.6,89.65,74.65,11.36,0.00,0.00,12.99,0.21,0.14
sustained,B,2,1,0.5,64,4,8,4,0,72.30,11398.6,89.93,80.40,11.23,0.00,0.00,7.11,0.22,0.13
sustained,B,2,2,0.5,64,4,8,4,0,71.99,11352.6,89.65,80.30,11.17,0.00,0.00,7.56,0.22,0.12
sustained,B,2,3,0.5,64,4,8,4,0,72.34,11194.6,90.47,79.96,11.36,0.00,0.00,7.51,0.22,0.13
sustained,B,3,1,0.5,64,4,8,4,0,68.63,11947.6,89.64,76.57,12.56,0.00,0.00,9.59,0.22,0.12
sustained,B,3,2,0.5,64,4,8,4,0,68.25,12023.6,89.46,76.29,12.34,0.00,0.00,10.13,0.22,0.12
sustained,B,3,3,0.5,64,4,8,4,0,68.15,11959.6,89.86,75.84,12.57,0.00,0.00,10.37,0.22,0.10
sustained,B,4,1,0.5,64,4,8,4,0,65.74,12483.6,89.27,73.65,12.77,0.00,0.00,12.18,0.21,0.14
sustained,B,4,2,0.5,64,4,8,4,0,66.08,12445.6,89.16,74.13,12.63,0.00,0.00,12.55,0.21,0.11
sustained,B,4,3,0.5,64,4,8,4,0,65.80,12419.6,89.65,73.40,12.80,0.00,0.00,12.70,0.21,0.12
sustained,C,2,1,0.5,64,4,8,4,0,76.43,10782.6,89.93,84.99,5.92,0.00,0.00,7.47,0.23,0.13
sustained,C,2,2,0.5,64,4,8,4,0,76.48,10685.6,89.65,85.31,5.80,0.00,0.00,7.94,0.24,0.12
sustained,C,2,3,0.5,64,4,8,4,0,76.86,10536.6,90.47,84.96,6.10,0.00,0.00,7.88,0.24,0.12
sustained,C,3,1,0.5,64,4,8,4,0,72.84,11256.6,89.64,81.27,7.17,0.00,0.00,10.24,0.23,0.11
sustained,C,3,2,0.5,64,4,8,4,0,72.64,11295.6,89.46,81.21,6.99,0.00,0.00,10.79,0.23,0.12
sustained,C,3,3,0.5,64,4,8,4,0,72.51,11239.6,89.86,80.70,7.28,0.00,0.00,10.79,0.23,0.10
sustained,C,4,1,0.5,64,4,8,4,0,70.87,11579.6,89.27,79.40,6.34,0.00,0.00,12.90,0.22,0.13
sustained,C,4,2,0.5,64,4,8,4,0,71.00,11584.6,89.16,79.64,6.11,0.00,0.00,13.36,0.23,0.12
sustained,C,4,3,0.5,64,4,8,4,0,70.87,11531.6,89.65,79.06,6.22,0.00,0.00,13.54,0.23,0.13
sustained full load,A,2,1,1.0,64,4,8,4,0,97.38,33650.6,100.00,97.38,0.36,0.00,0.00,2.13,0.09,0.04
sustained full load,A,3,1,1.0,64,4,8,4,0,86.77,37765.6,100.00,86.77,10.26,0.00,0.00,2.85,0.09,0.04
sustained full load,A,4,1,1.0,64,4,8,4,0,94.91,34523.6,100.00,94.92,0.79,0.00,0.00,4.15,0.10,0.04
sustained full load,B,2,1,1.0,64,4,8,4,0,96.65,33902.6,100.00,96.66,1.10,0.00,0.00,2.11,0.09,0.04
sustained full load,B,3,1,1.0,64,4,8,4,0,95.62,34270.6,100.00,95.62,1.11,0.00,0.00,3.13,0.09,0.04
sustained full load,B,4,1,1.0,64,4,8,4,0,94.63,34626.6,100.00,94.63,1.09,0.00,0.00,4.14,0.10,0.04
sustained full load,C,2,1,1.0,64,4,8,4,0,96.65,33902.6,100.00,96.66,1.10,0.00,0.00,2.11,0.09,0.04
sustained full load,C,3,1,1.0,64,4,8,4,0,94.31,34746.6,100.00,94.31,2.45,0.00,0.00,3.10,0.09,0.05
sustained full load,C,4,1,1.0,64,4,8,4,0,94.65,34621.6,100.00,94.65,1.09,0.00,0.00,4.13,0.10,0.03
partition,A,2,1,0.5,60,4,8,4,0,80.15,,,,,,,,,
partition,A,2,2,0.5,60,4,8,4,0,80.21,,,,,,,,,
partition,A,2,3,0.5,60,4,8,4,0,80.70,,,,,,,,,
partition full load,A,2,1,1.0,60,4,8,4,0,99.55,,,,,,,,,
partition,A,3,1,0.5,60,4,8,4,0,78.75,,,,,,,,,
partition,A,3,2,0.5,60,4,8,4,0,78.63,,,,,,,,,
partition,A,3,3,0.5,60,4,8,4,0,78.55,,,,,,,,,
partition full load,A,3,1,1.0,60,4,8,4,0,89.37,,,,,,,,,
partition,A,4,1,0.5,60,4,8,4,0,77.10,,,,,,,,,
partition,A,4,2,0.5,60,4,8,4,0,77.07,,,,,,,,,
partition,A,4,3,0.5,60,4,8,4,0,78.00,,,,,,,,,
partition full load,A,4,1,1.0,60,4,8,4,0,99.06,,,,,,,,,
partition,B,2,1,0.5,60,4,8,4,0,78.22,,,,,,,,,
partition,B,2,2,0.5,60,4,8,4,0,78.77,,,,,,,,,
partition,B,2,3,0.5,60,4,8,4,0,78.80,,,,,,,,,
partition full load,B,2,1,1.0,60,4,8,4,0,98.80,,,,,,,,,
partition,B,3,1,0.5,60,4,8,4,0,76.79,,,,,,,,,
partition,B,3,2,0.5,60,4,8,4,0,76.80,,,,,,,,,
partition,B,3,3,0.5,60,4,8,4,0,77.19,,,,,,,,,
partition full load,B,3,1,1.0,60,4,8,4,0,98.77,,,,,,,,,
partition,B,4,1,0.5,60,4,8,4,0,75.87,,,,,,,,,
partition,B,4,2,0.5,60,4,8,4,0,75.66,,,,,,,,,
partition,B,4,3,0.5,60,4,8,4,0,76.54,,,,,,,,,
partition full load,B,4,1,1.0,60,4,8,4,0,98.78,,,,,,,,,
partition,C,2,1,0.5,60,4,8,4,0,84.15,,,,,,,,,
partition,C,2,2,0.5,60,4,8,4,0,83.59,,,,,,,,,
partition,C,2,3,0.5,60,4,8,4,0,84.24,,,,,,,,,
partition full load,C,2,1,1.0,60,4,8,4,0,98.80,,,,,,,,,
partition,C,3,1,0.5,60,4,8,4,0,82.57,,,,,,,,,
partition,C,3,2,0.5,60,4,8,4,0,82.25,,,,,,,,,
partition,C,3,3,0.5,60,4,8,4,0,82.40,,,,,,,,,
partition full load,C,3,1,1.0,60,4,8,4,0,97.37,,,,,,,,,
partition,C,4,1,0.5,60,4,8,4,0,82.97,,,,,,,,,
partition,C,4,2,0.5,60,4,8,4,0,82.08,,,,,,,,,
partition,C,4,3,0.5,60,4,8,4,0,83.11,,,,,,,,,
partition full load,C,4,1,1.0,60,4,8,4,0,98.80,,,,,,,,,
partition,one bus,2,1,0.5,60,4,8,4,0,67.61,,,,,,,,,
partition,one bus,2,2,0.5,60,4,8,4,0,68.06,,,,,,,,,
partition,one bus,2,3,0.5,60,4,8,4,0,67.89,,,,,,,,,
partition full load,one bus,2,1,1.0,60,4,8,4,0,88.67,,,,,,,,,
partition,one bus,3,1,0.5,60,4,8,4,0,66.41,,,,,,,,,
partition,one bus,3,2,0.5,60,4,8,4,0,66.37,,,,,,,,,
partition,one bus,3,3,0.5,60,4,8,4,0,66.38,,,,,,,,,
partition full load,one bus,3,1,1.0,60,4,8,4,0,84.48,,,,,,,,,
partition,one bus,4,1,0.5,60,4,8,4,0,65.26,,,,,,,,,
partition,one bus,4,2,0.5,60,4,8,4,0,64.90,,,,,,,,,
partition,one bus,4,3,0.5,60,4,8,4,0,65.12,,,,,,,,,
partition full load,one bus,4,1,1.0,60,4,8,4,0,98.05,,,,,,,,,
partition,FIFO heads,2,1,0.5,60,4,8,4,0,58.39,,,,,,,,,
partition,FIFO heads,2,2,0.5,60,4,8,4,0,58.15,,,,,,,,,
partition,FIFO heads,2,3,0.5,60,4,8,4,0,58.64,,,,,,,,,
partition full load,FIFO heads,2,1,1.0,60,4,8,4,0,99.55,,,,,,,,,
partition,FIFO heads,3,1,0.5,60,4,8,4,0,58.55,,,,,,,,,
partition,FIFO heads,3,2,0.5,60,4,8,4,0,58.24,,,,,,,,,
partition,FIFO heads,3,3,0.5,60,4,8,4,0,58.79,,,,,,,,,
partition full load,FIFO heads,3,1,1.0,60,4,8,4,0,99.55,,,,,,,,,
partition,FIFO heads,4,1,0.5,60,4,8,4,0,58.34,,,,,,,,,
partition,FIFO heads,4,2,0.5,60,4,8,4,0,57.40,,,,,,,,,
partition,FIFO heads,4,3,0.5,60,4,8,4,0,57.84,,,,,,,,,
partition full load,FIFO heads,4,1,1.0,60,4,8,4,0,99.55,,,,,,,,,
