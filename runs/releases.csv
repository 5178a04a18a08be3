release,commit,flow_commit,runs,pca_channel,pca_top,die_mm2
1.0,31d0983,0eeb06b,R10 R12,SIGNOFF PASS (release bars; 30 checks),SIGNOFF PASS (release bars; 31 checks),8.779
1.1,4b6086d,6963d9b,R14 R15,SIGNOFF PASS (release bars; 30 checks),SIGNOFF PASS (release bars; 31 checks),8.162
1.2,3ab4ae9,ea27d0f,R18 R19,SIGNOFF PASS (release bars; 30 checks),SIGNOFF PASS (release bars; 31 checks),8.225
1.3,03228b9,df7b604,R22,SIGNOFF PASS (release bars; 30 checks),SIGNOFF PASS (release bars; 31 checks),8.225
1.4,cc8aa57,0e3a4ae,R29,SIGNOFF PASS (release bars; 30 checks),SIGNOFF PASS (release bars; 31 checks),8.225
1.5,00fbcc1,ee1513e,R34,SIGNOFF PASS (release bars; 30 checks),SIGNOFF PASS (release bars; 31 checks),8.225
1.6,aef5576,14ff1fa,R35 R36,SIGNOFF PASS (release bars; 30 checks),SIGNOFF PASS (release bars; 31 checks),8.225
