# DRC windows judged by each draw, written by scripts/drc_windows.py from build/wou64/layout/final.def
draw,file,column,row,x_um,y_um
release_build,window0.gds,14,6,134.726,58.225
release_build,window1.gds,9,7,86.609,67.929
release_build,window2.gds,20,8,192.465,77.633
release_build,window3.gds,18,6,173.219,58.225
release_build,window4.gds,9,4,86.609,38.816
release_build,window5.gds,18,7,173.219,67.929
release_build,window6.gds,6,10,57.740,97.041
release_build,window7.gds,19,8,182.842,77.633
release_build,window8.gds,18,8,173.219,77.633
release_build,window9.gds,10,8,96.233,77.633
release_build,window10.gds,10,4,96.233,38.816
release_build,window11.gds,11,6,105.856,58.225
release_build,window12.gds,11,4,105.856,38.816
release_build,window13.gds,7,11,67.363,106.745
release_build,window14.gds,7,6,67.363,58.225
release_build,window15.gds,2,4,19.247,38.816
release_build,window16.gds,8,8,76.986,77.633
release_build,window17.gds,13,6,125.102,58.225
release_build,window18.gds,17,8,163.595,77.633
release_build,window19.gds,9,11,86.609,106.745
release_build,window20.gds,4,4,38.493,38.816
release_build,window21.gds,6,7,57.740,67.929
release_build,window22.gds,19,5,182.842,48.521
release_build,window23.gds,6,11,57.740,106.745
release_build,window24.gds,7,5,67.363,48.521
release_build,window25.gds,8,4,76.986,38.816
release_build,window26.gds,4,6,38.493,58.225
release_build,window27.gds,11,5,105.856,48.521
release_build,window28.gds,7,7,67.363,67.929
release_build,window29.gds,21,7,202.088,67.929
release_build,window30.gds,3,4,28.870,38.816
release_build,window31.gds,18,5,173.219,48.521
release_build,window32.gds,9,5,86.609,48.521
release_build,window33.gds,17,7,163.595,67.929
release_build,window34.gds,9,10,86.609,97.041
release_build,window35.gds,22,4,211.712,38.816
release_build,window36.gds,13,9,125.102,87.337
release_build,window37.gds,11,7,105.856,67.929
release_build,window38.gds,17,6,163.595,58.225
release_build,window39.gds,15,6,144.349,58.225
release_build,window40.gds,21,8,202.088,77.633
release_build,window41.gds,12,8,115.479,77.633
release_build,window42.gds,4,8,38.493,77.633
release_build,window43.gds,20,5,192.465,48.521
release_build,window44.gds,10,10,96.233,97.041
release_build,window45.gds,10,5,96.233,48.521
release_build,window46.gds,19,10,182.842,97.041
release_build,window47.gds,12,10,115.479,97.041
release_build,window48.gds,20,10,192.465,97.041
release_build,window49.gds,14,8,134.726,77.633
release_build,window50.gds,12,4,115.479,38.816
release_build,window51.gds,19,4,182.842,38.816
release_build,window52.gds,21,6,202.088,58.225
release_build,window53.gds,7,4,67.363,38.816
release_build,window54.gds,21,5,202.088,48.521
release_build,window55.gds,10,6,96.233,58.225
release_build,window56.gds,20,9,192.465,87.337
release_build,window57.gds,7,9,67.363,87.337
release_build,window58.gds,3,10,28.870,97.041
release_build,window59.gds,15,8,144.349,77.633
release_build,window60.gds,12,3,115.479,29.112
release_build,window61.gds,11,3,105.856,29.112
release_build,window62.gds,13,12,125.102,116.449
release_build,window63.gds,6,9,57.740,87.337
release_build,window64.gds,22,11,211.712,106.745
release_build,window65.gds,5,9,48.116,87.337
release_build,window66.gds,9,12,86.609,116.449
release_build,window67.gds,17,4,163.595,38.816
release_build,window68.gds,18,3,173.219,29.112
release_build,window69.gds,22,8,211.712,77.633
release_build,window70.gds,22,6,211.712,58.225
release_build,window71.gds,22,5,211.712,48.521
release_build,window72.gds,6,3,57.740,29.112
release_build,window73.gds,16,4,153.972,38.816
release_build,window74.gds,10,3,96.233,29.112
release_build,window75.gds,21,3,202.088,29.112
release_build,window76.gds,0,3,0.000,29.112
release_build,window77.gds,22,9,211.712,87.337
release_build,window78.gds,15,12,144.349,116.449
release_build,window79.gds,0,11,0.000,106.745
release_build,window80.gds,10,2,96.233,19.408
release_build,window81.gds,20,0,192.465,0.000
seed1,window0.gds,14,6,134.726,58.225
seed1,window1.gds,14,7,134.726,67.929
seed1,window2.gds,20,6,192.465,58.225
seed1,window3.gds,9,6,86.609,58.225
seed1,window4.gds,18,6,173.219,58.225
seed1,window5.gds,18,9,173.219,87.337
seed1,window6.gds,8,10,76.986,97.041
seed1,window7.gds,19,6,182.842,58.225
seed1,window8.gds,6,10,57.740,97.041
seed1,window9.gds,19,8,182.842,77.633
seed1,window10.gds,18,8,173.219,77.633
seed1,window11.gds,15,4,144.349,38.816
seed1,window12.gds,10,8,96.233,77.633
seed1,window13.gds,10,4,96.233,38.816
seed1,window14.gds,8,7,76.986,67.929
seed1,window15.gds,14,4,134.726,38.816
seed1,window16.gds,8,8,76.986,77.633
seed1,window17.gds,13,6,125.102,58.225
seed1,window18.gds,17,8,163.595,77.633
seed1,window19.gds,11,8,105.856,77.633
seed1,window20.gds,15,5,144.349,48.521
seed1,window21.gds,13,11,125.102,106.745
seed1,window22.gds,10,7,96.233,67.929
seed1,window23.gds,6,11,57.740,106.745
seed1,window24.gds,10,9,96.233,87.337
seed1,window25.gds,11,5,105.856,48.521
seed1,window26.gds,7,7,67.363,67.929
seed1,window27.gds,6,6,57.740,58.225
seed1,window28.gds,21,7,202.088,67.929
seed1,window29.gds,1,4,9.623,38.816
seed1,window30.gds,3,4,28.870,38.816
seed1,window31.gds,5,5,48.116,48.521
seed1,window32.gds,9,10,86.609,97.041
seed1,window33.gds,4,10,38.493,97.041
seed1,window34.gds,14,9,134.726,87.337
seed1,window35.gds,19,9,182.842,87.337
seed1,window36.gds,21,8,202.088,77.633
seed1,window37.gds,12,8,115.479,77.633
seed1,window38.gds,18,4,173.219,38.816
seed1,window39.gds,13,10,125.102,97.041
seed1,window40.gds,12,9,115.479,87.337
seed1,window41.gds,20,5,192.465,48.521
seed1,window42.gds,10,5,96.233,48.521
seed1,window43.gds,10,10,96.233,97.041
seed1,window44.gds,6,8,57.740,77.633
seed1,window45.gds,13,4,125.102,38.816
seed1,window46.gds,12,4,115.479,38.816
seed1,window47.gds,5,4,48.116,38.816
seed1,window48.gds,12,6,115.479,58.225
seed1,window49.gds,7,4,67.363,38.816
seed1,window50.gds,21,5,202.088,48.521
seed1,window51.gds,20,9,192.465,87.337
seed1,window52.gds,7,9,67.363,87.337
seed1,window53.gds,3,10,28.870,97.041
seed1,window54.gds,11,9,105.856,87.337
seed1,window55.gds,10,11,96.233,106.745
seed1,window56.gds,13,5,125.102,48.521
seed1,window57.gds,14,12,134.726,116.449
seed1,window58.gds,19,11,182.842,106.745
seed1,window59.gds,11,3,105.856,29.112
seed1,window60.gds,17,5,163.595,48.521
seed1,window61.gds,14,11,134.726,106.745
seed1,window62.gds,5,9,48.116,87.337
seed1,window63.gds,16,8,153.972,77.633
seed1,window64.gds,8,3,76.986,29.112
seed1,window65.gds,22,7,211.712,67.929
seed1,window66.gds,22,8,211.712,77.633
seed1,window67.gds,12,7,115.479,67.929
seed1,window68.gds,8,12,76.986,116.449
seed1,window69.gds,5,12,48.116,116.449
seed1,window70.gds,11,12,105.856,116.449
seed1,window71.gds,22,3,211.712,29.112
seed1,window72.gds,21,3,202.088,29.112
seed1,window73.gds,2,8,19.247,77.633
seed1,window74.gds,15,12,144.349,116.449
seed1,window75.gds,3,3,28.870,29.112
seed1,window76.gds,12,0,115.479,0.000
seed1,window77.gds,9,2,86.609,19.408
seed1,window78.gds,18,2,173.219,19.408
seed1,window79.gds,13,15,125.102,145.562
seed1,window80.gds,4,16,38.493,155.266
seed1,window81.gds,15,13,144.349,126.154
seed2,window0.gds,19,7,182.842,67.929
seed2,window1.gds,14,6,134.726,58.225
seed2,window2.gds,9,7,86.609,67.929
seed2,window3.gds,20,8,192.465,77.633
seed2,window4.gds,9,4,86.609,38.816
seed2,window5.gds,18,7,173.219,67.929
seed2,window6.gds,9,8,86.609,77.633
seed2,window7.gds,18,9,173.219,87.337
seed2,window8.gds,19,6,182.842,58.225
seed2,window9.gds,6,10,57.740,97.041
seed2,window10.gds,21,4,202.088,38.816
seed2,window11.gds,18,8,173.219,77.633
seed2,window12.gds,15,4,144.349,38.816
seed2,window13.gds,8,6,76.986,58.225
seed2,window14.gds,10,8,96.233,77.633
seed2,window15.gds,11,6,105.856,58.225
seed2,window16.gds,7,10,67.363,97.041
seed2,window17.gds,7,11,67.363,106.745
seed2,window18.gds,5,11,48.116,106.745
seed2,window19.gds,7,6,67.363,58.225
seed2,window20.gds,6,4,57.740,38.816
seed2,window21.gds,5,10,48.116,97.041
seed2,window22.gds,11,8,105.856,77.633
seed2,window23.gds,9,11,86.609,106.745
seed2,window24.gds,15,5,144.349,48.521
seed2,window25.gds,4,4,38.493,38.816
seed2,window26.gds,13,11,125.102,106.745
seed2,window27.gds,6,7,57.740,67.929
seed2,window28.gds,10,7,96.233,67.929
seed2,window29.gds,6,11,57.740,106.745
seed2,window30.gds,8,4,76.986,38.816
seed2,window31.gds,4,6,38.493,58.225
seed2,window32.gds,8,11,76.986,106.745
seed2,window33.gds,6,6,57.740,58.225
seed2,window34.gds,5,7,48.116,67.929
seed2,window35.gds,21,7,202.088,67.929
seed2,window36.gds,18,5,173.219,48.521
seed2,window37.gds,5,5,48.116,48.521
seed2,window38.gds,9,10,86.609,97.041
seed2,window39.gds,4,10,38.493,97.041
seed2,window40.gds,17,6,163.595,58.225
seed2,window41.gds,3,8,28.870,77.633
seed2,window42.gds,15,7,144.349,67.929
seed2,window43.gds,12,8,115.479,77.633
seed2,window44.gds,18,4,173.219,38.816
seed2,window45.gds,20,5,192.465,48.521
seed2,window46.gds,10,5,96.233,48.521
seed2,window47.gds,19,10,182.842,97.041
seed2,window48.gds,12,10,115.479,97.041
seed2,window49.gds,14,8,134.726,77.633
seed2,window50.gds,13,4,125.102,38.816
seed2,window51.gds,19,4,182.842,38.816
seed2,window52.gds,12,6,115.479,58.225
seed2,window53.gds,10,6,96.233,58.225
seed2,window54.gds,21,9,202.088,87.337
seed2,window55.gds,20,9,192.465,87.337
seed2,window56.gds,3,10,28.870,97.041
seed2,window57.gds,10,11,96.233,106.745
seed2,window58.gds,17,9,163.595,87.337
seed2,window59.gds,18,11,173.219,106.745
seed2,window60.gds,4,9,38.493,87.337
seed2,window61.gds,3,5,28.870,48.521
seed2,window62.gds,15,8,144.349,77.633
seed2,window63.gds,14,11,134.726,106.745
seed2,window64.gds,9,12,86.609,116.449
seed2,window65.gds,18,3,173.219,29.112
seed2,window66.gds,17,3,163.595,29.112
seed2,window67.gds,10,12,96.233,116.449
seed2,window68.gds,13,7,125.102,67.929
seed2,window69.gds,22,5,211.712,48.521
seed2,window70.gds,6,3,57.740,29.112
seed2,window71.gds,16,3,153.972,29.112
seed2,window72.gds,5,3,48.116,29.112
seed2,window73.gds,22,3,211.712,29.112
seed2,window74.gds,21,3,202.088,29.112
seed2,window75.gds,7,3,67.363,29.112
seed2,window76.gds,1,3,9.623,29.112
seed2,window77.gds,0,12,0.000,116.449
seed2,window78.gds,16,12,153.972,116.449
seed2,window79.gds,9,2,86.609,19.408
seed2,window80.gds,15,0,144.349,0.000
seed2,window81.gds,16,15,153.972,145.562
seed3,window0.gds,19,7,182.842,67.929
seed3,window1.gds,14,6,134.726,58.225
seed3,window2.gds,14,7,134.726,67.929
seed3,window3.gds,20,6,192.465,58.225
seed3,window4.gds,20,8,192.465,77.633
seed3,window5.gds,18,6,173.219,58.225
seed3,window6.gds,9,4,86.609,38.816
seed3,window7.gds,18,7,173.219,67.929
seed3,window8.gds,18,9,173.219,87.337
seed3,window9.gds,6,10,57.740,97.041
seed3,window10.gds,19,8,182.842,77.633
seed3,window11.gds,15,4,144.349,38.816
seed3,window12.gds,20,4,192.465,38.816
seed3,window13.gds,10,8,96.233,77.633
seed3,window14.gds,11,6,105.856,58.225
seed3,window15.gds,8,7,76.986,67.929
seed3,window16.gds,11,4,105.856,38.816
seed3,window17.gds,7,11,67.363,106.745
seed3,window18.gds,5,11,48.116,106.745
seed3,window19.gds,2,4,19.247,38.816
seed3,window20.gds,5,10,48.116,97.041
seed3,window21.gds,14,5,134.726,48.521
seed3,window22.gds,14,4,134.726,38.816
seed3,window23.gds,8,8,76.986,77.633
seed3,window24.gds,13,6,125.102,58.225
seed3,window25.gds,6,5,57.740,48.521
seed3,window26.gds,15,5,144.349,48.521
seed3,window27.gds,4,7,38.493,67.929
seed3,window28.gds,6,7,57.740,67.929
seed3,window29.gds,10,7,96.233,67.929
seed3,window30.gds,6,11,57.740,106.745
seed3,window31.gds,7,5,67.363,48.521
seed3,window32.gds,4,6,38.493,58.225
seed3,window33.gds,11,5,105.856,48.521
seed3,window34.gds,6,6,57.740,58.225
seed3,window35.gds,21,7,202.088,67.929
seed3,window36.gds,1,4,9.623,38.816
seed3,window37.gds,11,11,105.856,106.745
seed3,window38.gds,17,6,163.595,58.225
seed3,window39.gds,3,8,28.870,77.633
seed3,window40.gds,12,8,115.479,77.633
seed3,window41.gds,4,11,38.493,106.745
seed3,window42.gds,19,10,182.842,97.041
seed3,window43.gds,14,10,134.726,97.041
seed3,window44.gds,13,4,125.102,38.816
seed3,window45.gds,12,4,115.479,38.816
seed3,window46.gds,21,6,202.088,58.225
seed3,window47.gds,21,5,202.088,48.521
seed3,window48.gds,20,9,192.465,87.337
seed3,window49.gds,7,9,67.363,87.337
seed3,window50.gds,3,10,28.870,97.041
seed3,window51.gds,11,9,105.856,87.337
seed3,window52.gds,10,11,96.233,106.745
seed3,window53.gds,13,5,125.102,48.521
seed3,window54.gds,14,12,134.726,116.449
seed3,window55.gds,17,9,163.595,87.337
seed3,window56.gds,15,3,144.349,29.112
seed3,window57.gds,19,11,182.842,106.745
seed3,window58.gds,14,3,134.726,29.112
seed3,window59.gds,17,5,163.595,48.521
seed3,window60.gds,14,11,134.726,106.745
seed3,window61.gds,15,9,144.349,87.337
seed3,window62.gds,17,3,163.595,29.112
seed3,window63.gds,7,12,67.363,116.449
seed3,window64.gds,16,4,153.972,38.816
seed3,window65.gds,13,3,125.102,29.112
seed3,window66.gds,5,12,48.116,116.449
seed3,window67.gds,10,3,96.233,29.112
seed3,window68.gds,2,5,19.247,48.521
seed3,window69.gds,0,3,0.000,29.112
seed3,window70.gds,4,12,38.493,116.449
seed3,window71.gds,3,11,28.870,106.745
seed3,window72.gds,19,3,182.842,29.112
seed3,window73.gds,2,3,19.247,29.112
seed3,window74.gds,17,12,163.595,116.449
seed3,window75.gds,20,12,192.465,116.449
seed3,window76.gds,22,12,211.712,116.449
seed3,window77.gds,12,0,115.479,0.000
seed3,window78.gds,18,0,173.219,0.000
seed3,window79.gds,18,16,173.219,155.266
seed3,window80.gds,0,9,0.000,87.337
seed3,window81.gds,9,15,86.609,145.562
seed4,window0.gds,14,6,134.726,58.225
seed4,window1.gds,14,7,134.726,67.929
seed4,window2.gds,9,7,86.609,67.929
seed4,window3.gds,20,6,192.465,58.225
seed4,window4.gds,20,7,192.465,67.929
seed4,window5.gds,20,8,192.465,77.633
seed4,window6.gds,18,6,173.219,58.225
seed4,window7.gds,18,9,173.219,87.337
seed4,window8.gds,19,6,182.842,58.225
seed4,window9.gds,21,4,202.088,38.816
seed4,window10.gds,19,8,182.842,77.633
seed4,window11.gds,15,4,144.349,38.816
seed4,window12.gds,10,8,96.233,77.633
seed4,window13.gds,8,7,76.986,67.929
seed4,window14.gds,0,4,0.000,38.816
seed4,window15.gds,7,10,67.363,97.041
seed4,window16.gds,5,11,48.116,106.745
seed4,window17.gds,7,6,67.363,58.225
seed4,window18.gds,2,4,19.247,38.816
seed4,window19.gds,6,4,57.740,38.816
seed4,window20.gds,5,10,48.116,97.041
seed4,window21.gds,4,7,38.493,67.929
seed4,window22.gds,19,5,182.842,48.521
seed4,window23.gds,6,11,57.740,106.745
seed4,window24.gds,7,5,67.363,48.521
seed4,window25.gds,8,4,76.986,38.816
seed4,window26.gds,10,9,96.233,87.337
seed4,window27.gds,11,5,105.856,48.521
seed4,window28.gds,7,7,67.363,67.929
seed4,window29.gds,8,11,76.986,106.745
seed4,window30.gds,21,7,202.088,67.929
seed4,window31.gds,4,5,38.493,48.521
seed4,window32.gds,1,4,9.623,38.816
seed4,window33.gds,18,5,173.219,48.521
seed4,window34.gds,9,5,86.609,48.521
seed4,window35.gds,17,7,163.595,67.929
seed4,window36.gds,22,4,211.712,38.816
seed4,window37.gds,13,9,125.102,87.337
seed4,window38.gds,9,9,86.609,87.337
seed4,window39.gds,14,9,134.726,87.337
seed4,window40.gds,15,6,144.349,58.225
seed4,window41.gds,3,8,28.870,77.633
seed4,window42.gds,19,9,182.842,87.337
seed4,window43.gds,12,8,115.479,77.633
seed4,window44.gds,4,8,38.493,77.633
seed4,window45.gds,13,10,125.102,97.041
seed4,window46.gds,12,9,115.479,87.337
seed4,window47.gds,19,10,182.842,97.041
seed4,window48.gds,6,8,57.740,77.633
seed4,window49.gds,12,10,115.479,97.041
seed4,window50.gds,20,10,192.465,97.041
seed4,window51.gds,13,4,125.102,38.816
seed4,window52.gds,12,4,115.479,38.816
seed4,window53.gds,19,4,182.842,38.816
seed4,window54.gds,21,9,202.088,87.337
seed4,window55.gds,20,9,192.465,87.337
seed4,window56.gds,21,10,202.088,97.041
seed4,window57.gds,14,12,134.726,116.449
seed4,window58.gds,17,9,163.595,87.337
seed4,window59.gds,3,5,28.870,48.521
seed4,window60.gds,12,3,115.479,29.112
seed4,window61.gds,3,6,28.870,58.225
seed4,window62.gds,8,5,76.986,48.521
seed4,window63.gds,14,3,134.726,29.112
seed4,window64.gds,6,9,57.740,87.337
seed4,window65.gds,9,12,86.609,116.449
seed4,window66.gds,15,9,144.349,87.337
seed4,window67.gds,18,3,173.219,29.112
seed4,window68.gds,8,3,76.986,29.112
seed4,window69.gds,22,7,211.712,67.929
seed4,window70.gds,22,8,211.712,77.633
seed4,window71.gds,22,6,211.712,58.225
seed4,window72.gds,10,12,96.233,116.449
seed4,window73.gds,7,12,67.363,116.449
seed4,window74.gds,5,3,48.116,29.112
seed4,window75.gds,22,3,211.712,29.112
seed4,window76.gds,2,8,19.247,77.633
seed4,window77.gds,19,3,182.842,29.112
seed4,window78.gds,1,5,9.623,48.521
seed4,window79.gds,16,12,153.972,116.449
seed4,window80.gds,22,12,211.712,116.449
seed4,window81.gds,13,13,125.102,126.154
seed5,window0.gds,14,6,134.726,58.225
seed5,window1.gds,14,7,134.726,67.929
seed5,window2.gds,20,7,192.465,67.929
seed5,window3.gds,20,8,192.465,77.633
seed5,window4.gds,9,4,86.609,38.816
seed5,window5.gds,19,6,182.842,58.225
seed5,window6.gds,21,4,202.088,38.816
seed5,window7.gds,19,8,182.842,77.633
seed5,window8.gds,8,9,76.986,87.337
seed5,window9.gds,15,4,144.349,38.816
seed5,window10.gds,8,6,76.986,58.225
seed5,window11.gds,20,4,192.465,38.816
seed5,window12.gds,10,8,96.233,77.633
seed5,window13.gds,10,4,96.233,38.816
seed5,window14.gds,8,7,76.986,67.929
seed5,window15.gds,11,4,105.856,38.816
seed5,window16.gds,7,10,67.363,97.041
seed5,window17.gds,7,6,67.363,58.225
seed5,window18.gds,2,4,19.247,38.816
seed5,window19.gds,6,4,57.740,38.816
seed5,window20.gds,14,4,134.726,38.816
seed5,window21.gds,13,6,125.102,58.225
seed5,window22.gds,17,8,163.595,77.633
seed5,window23.gds,15,5,144.349,48.521
seed5,window24.gds,4,4,38.493,38.816
seed5,window25.gds,13,11,125.102,106.745
seed5,window26.gds,10,7,96.233,67.929
seed5,window27.gds,6,11,57.740,106.745
seed5,window28.gds,8,4,76.986,38.816
seed5,window29.gds,10,9,96.233,87.337
seed5,window30.gds,11,5,105.856,48.521
seed5,window31.gds,6,6,57.740,58.225
seed5,window32.gds,21,7,202.088,67.929
seed5,window33.gds,1,4,9.623,38.816
seed5,window34.gds,12,11,115.479,106.745
seed5,window35.gds,17,7,163.595,67.929
seed5,window36.gds,5,6,48.116,58.225
seed5,window37.gds,22,4,211.712,38.816
seed5,window38.gds,9,9,86.609,87.337
seed5,window39.gds,4,10,38.493,97.041
seed5,window40.gds,11,7,105.856,67.929
seed5,window41.gds,15,6,144.349,58.225
seed5,window42.gds,19,9,182.842,87.337
seed5,window43.gds,20,5,192.465,48.521
seed5,window44.gds,14,8,134.726,77.633
seed5,window45.gds,12,4,115.479,38.816
seed5,window46.gds,5,4,48.116,38.816
seed5,window47.gds,21,9,202.088,87.337
seed5,window48.gds,20,9,192.465,87.337
seed5,window49.gds,3,10,28.870,97.041
seed5,window50.gds,11,9,105.856,87.337
seed5,window51.gds,10,11,96.233,106.745
seed5,window52.gds,17,9,163.595,87.337
seed5,window53.gds,19,11,182.842,106.745
seed5,window54.gds,4,9,38.493,87.337
seed5,window55.gds,15,8,144.349,77.633
seed5,window56.gds,14,3,134.726,29.112
seed5,window57.gds,13,12,125.102,116.449
seed5,window58.gds,5,8,48.116,77.633
seed5,window59.gds,6,9,57.740,87.337
seed5,window60.gds,14,11,134.726,106.745
seed5,window61.gds,5,9,48.116,87.337
seed5,window62.gds,15,9,144.349,87.337
seed5,window63.gds,18,3,173.219,29.112
seed5,window64.gds,16,6,153.972,58.225
seed5,window65.gds,9,3,86.609,29.112
seed5,window66.gds,12,7,115.479,67.929
seed5,window67.gds,16,4,153.972,38.816
seed5,window68.gds,5,12,48.116,116.449
seed5,window69.gds,3,11,28.870,106.745
seed5,window70.gds,19,12,182.842,116.449
seed5,window71.gds,17,12,163.595,116.449
seed5,window72.gds,17,10,163.595,97.041
seed5,window73.gds,16,12,153.972,116.449
seed5,window74.gds,14,1,134.726,9.704
seed5,window75.gds,2,7,19.247,67.929
seed5,window76.gds,22,12,211.712,116.449
seed5,window77.gds,17,2,163.595,19.408
seed5,window78.gds,6,1,57.740,9.704
seed5,window79.gds,14,0,134.726,0.000
seed5,window80.gds,2,10,19.247,97.041
seed5,window81.gds,8,0,76.986,0.000
seed6,window0.gds,19,7,182.842,67.929
seed6,window1.gds,14,7,134.726,67.929
seed6,window2.gds,9,7,86.609,67.929
seed6,window3.gds,20,7,192.465,67.929
seed6,window4.gds,9,6,86.609,58.225
seed6,window5.gds,9,4,86.609,38.816
seed6,window6.gds,18,7,173.219,67.929
seed6,window7.gds,9,8,86.609,77.633
seed6,window8.gds,6,10,57.740,97.041
seed6,window9.gds,21,4,202.088,38.816
seed6,window10.gds,8,9,76.986,87.337
seed6,window11.gds,8,6,76.986,58.225
seed6,window12.gds,20,4,192.465,38.816
seed6,window13.gds,10,8,96.233,77.633
seed6,window14.gds,10,4,96.233,38.816
seed6,window15.gds,8,7,76.986,67.929
seed6,window16.gds,7,10,67.363,97.041
seed6,window17.gds,2,4,19.247,38.816
seed6,window18.gds,6,4,57.740,38.816
seed6,window19.gds,5,10,48.116,97.041
seed6,window20.gds,13,6,125.102,58.225
seed6,window21.gds,9,11,86.609,106.745
seed6,window22.gds,4,7,38.493,67.929
seed6,window23.gds,6,11,57.740,106.745
seed6,window24.gds,4,6,38.493,58.225
seed6,window25.gds,5,7,48.116,67.929
seed6,window26.gds,21,7,202.088,67.929
seed6,window27.gds,4,5,38.493,48.521
seed6,window28.gds,3,4,28.870,38.816
seed6,window29.gds,5,5,48.116,48.521
seed6,window30.gds,9,5,86.609,48.521
seed6,window31.gds,11,11,105.856,106.745
seed6,window32.gds,9,10,86.609,97.041
seed6,window33.gds,5,6,48.116,58.225
seed6,window34.gds,13,9,125.102,87.337
seed6,window35.gds,11,7,105.856,67.929
seed6,window36.gds,14,9,134.726,87.337
seed6,window37.gds,3,8,28.870,77.633
seed6,window38.gds,15,7,144.349,67.929
seed6,window39.gds,4,8,38.493,77.633
seed6,window40.gds,19,10,182.842,97.041
seed6,window41.gds,11,10,105.856,97.041
seed6,window42.gds,14,10,134.726,97.041
seed6,window43.gds,3,9,28.870,87.337
seed6,window44.gds,13,4,125.102,38.816
seed6,window45.gds,18,10,173.219,97.041
seed6,window46.gds,19,4,182.842,38.816
seed6,window47.gds,12,6,115.479,58.225
seed6,window48.gds,21,5,202.088,48.521
seed6,window49.gds,21,9,202.088,87.337
seed6,window50.gds,20,9,192.465,87.337
seed6,window51.gds,21,10,202.088,97.041
seed6,window52.gds,7,9,67.363,87.337
seed6,window53.gds,11,9,105.856,87.337
seed6,window54.gds,15,8,144.349,77.633
seed6,window55.gds,11,3,105.856,29.112
seed6,window56.gds,23,4,221.335,38.816
seed6,window57.gds,5,9,48.116,87.337
seed6,window58.gds,15,9,144.349,87.337
seed6,window59.gds,18,3,173.219,29.112
seed6,window60.gds,9,3,86.609,29.112
seed6,window61.gds,8,3,76.986,29.112
seed6,window62.gds,22,6,211.712,58.225
seed6,window63.gds,10,12,96.233,116.449
seed6,window64.gds,12,7,115.479,67.929
seed6,window65.gds,13,7,125.102,67.929
seed6,window66.gds,7,12,67.363,116.449
seed6,window67.gds,16,4,153.972,38.816
seed6,window68.gds,5,12,48.116,116.449
seed6,window69.gds,5,3,48.116,29.112
seed6,window70.gds,2,5,19.247,48.521
seed6,window71.gds,21,3,202.088,29.112
seed6,window72.gds,22,9,211.712,87.337
seed6,window73.gds,2,8,19.247,77.633
seed6,window74.gds,4,12,38.493,116.449
seed6,window75.gds,15,12,144.349,116.449
seed6,window76.gds,4,3,38.493,29.112
seed6,window77.gds,2,7,19.247,67.929
seed6,window78.gds,9,1,86.609,9.704
seed6,window79.gds,2,6,19.247,58.225
seed6,window80.gds,23,11,221.335,106.745
seed6,window81.gds,6,13,57.740,126.154
seed7,window0.gds,14,6,134.726,58.225
seed7,window1.gds,14,7,134.726,67.929
seed7,window2.gds,20,6,192.465,58.225
seed7,window3.gds,20,7,192.465,67.929
seed7,window4.gds,20,8,192.465,77.633
seed7,window5.gds,9,6,86.609,58.225
seed7,window6.gds,9,4,86.609,38.816
seed7,window7.gds,9,8,86.609,77.633
seed7,window8.gds,19,6,182.842,58.225
seed7,window9.gds,18,8,173.219,77.633
seed7,window10.gds,15,4,144.349,38.816
seed7,window11.gds,20,4,192.465,38.816
seed7,window12.gds,11,6,105.856,58.225
seed7,window13.gds,8,7,76.986,67.929
seed7,window14.gds,11,4,105.856,38.816
seed7,window15.gds,7,11,67.363,106.745
seed7,window16.gds,7,6,67.363,58.225
seed7,window17.gds,2,4,19.247,38.816
seed7,window18.gds,5,10,48.116,97.041
seed7,window19.gds,14,4,134.726,38.816
seed7,window20.gds,13,6,125.102,58.225
seed7,window21.gds,6,5,57.740,48.521
seed7,window22.gds,11,8,105.856,77.633
seed7,window23.gds,15,5,144.349,48.521
seed7,window24.gds,13,11,125.102,106.745
seed7,window25.gds,6,7,57.740,67.929
seed7,window26.gds,8,4,76.986,38.816
seed7,window27.gds,11,5,105.856,48.521
seed7,window28.gds,7,7,67.363,67.929
seed7,window29.gds,8,11,76.986,106.745
seed7,window30.gds,6,6,57.740,58.225
seed7,window31.gds,21,7,202.088,67.929
seed7,window32.gds,18,5,173.219,48.521
seed7,window33.gds,5,5,48.116,48.521
seed7,window34.gds,12,11,115.479,106.745
seed7,window35.gds,11,11,105.856,106.745
seed7,window36.gds,7,8,67.363,77.633
seed7,window37.gds,22,4,211.712,38.816
seed7,window38.gds,13,9,125.102,87.337
seed7,window39.gds,9,9,86.609,87.337
seed7,window40.gds,4,10,38.493,97.041
seed7,window41.gds,17,6,163.595,58.225
seed7,window42.gds,14,9,134.726,87.337
seed7,window43.gds,3,8,28.870,77.633
seed7,window44.gds,15,7,144.349,67.929
seed7,window45.gds,13,8,125.102,77.633
seed7,window46.gds,18,4,173.219,38.816
seed7,window47.gds,4,8,38.493,77.633
seed7,window48.gds,13,10,125.102,97.041
seed7,window49.gds,12,9,115.479,87.337
seed7,window50.gds,10,5,96.233,48.521
seed7,window51.gds,19,10,182.842,97.041
seed7,window52.gds,11,10,105.856,97.041
seed7,window53.gds,6,8,57.740,77.633
seed7,window54.gds,14,10,134.726,97.041
seed7,window55.gds,12,10,115.479,97.041
seed7,window56.gds,20,10,192.465,97.041
seed7,window57.gds,14,8,134.726,77.633
seed7,window58.gds,3,9,28.870,87.337
seed7,window59.gds,13,4,125.102,38.816
seed7,window60.gds,21,6,202.088,58.225
seed7,window61.gds,5,4,48.116,38.816
seed7,window62.gds,7,4,67.363,38.816
seed7,window63.gds,3,7,28.870,67.929
seed7,window64.gds,21,9,202.088,87.337
seed7,window65.gds,13,5,125.102,48.521
seed7,window66.gds,18,11,173.219,106.745
seed7,window67.gds,19,11,182.842,106.745
seed7,window68.gds,16,7,153.972,67.929
seed7,window69.gds,12,3,115.479,29.112
seed7,window70.gds,3,6,28.870,58.225
seed7,window71.gds,8,5,76.986,48.521
seed7,window72.gds,5,9,48.116,87.337
seed7,window73.gds,17,4,163.595,38.816
seed7,window74.gds,16,6,153.972,58.225
seed7,window75.gds,22,8,211.712,77.633
seed7,window76.gds,12,7,115.479,67.929
seed7,window77.gds,16,5,153.972,48.521
seed7,window78.gds,2,8,19.247,77.633
seed7,window79.gds,12,12,115.479,116.449
seed7,window80.gds,0,12,0.000,116.449
seed7,window81.gds,11,14,105.856,135.858
seed8,window0.gds,19,7,182.842,67.929
seed8,window1.gds,14,7,134.726,67.929
seed8,window2.gds,18,6,173.219,58.225
seed8,window3.gds,8,10,76.986,97.041
seed8,window4.gds,6,10,57.740,97.041
seed8,window5.gds,21,4,202.088,38.816
seed8,window6.gds,19,8,182.842,77.633
seed8,window7.gds,20,4,192.465,38.816
seed8,window8.gds,10,8,96.233,77.633
seed8,window9.gds,10,4,96.233,38.816
seed8,window10.gds,11,6,105.856,58.225
seed8,window11.gds,8,7,76.986,67.929
seed8,window12.gds,11,4,105.856,38.816
seed8,window13.gds,7,10,67.363,97.041
seed8,window14.gds,7,11,67.363,106.745
seed8,window15.gds,5,11,48.116,106.745
seed8,window16.gds,5,10,48.116,97.041
seed8,window17.gds,14,4,134.726,38.816
seed8,window18.gds,13,6,125.102,58.225
seed8,window19.gds,17,8,163.595,77.633
seed8,window20.gds,6,5,57.740,48.521
seed8,window21.gds,11,8,105.856,77.633
seed8,window22.gds,4,7,38.493,67.929
seed8,window23.gds,15,5,144.349,48.521
seed8,window24.gds,4,4,38.493,38.816
seed8,window25.gds,19,5,182.842,48.521
seed8,window26.gds,10,7,96.233,67.929
seed8,window27.gds,6,11,57.740,106.745
seed8,window28.gds,8,4,76.986,38.816
seed8,window29.gds,4,6,38.493,58.225
seed8,window30.gds,10,9,96.233,87.337
seed8,window31.gds,7,7,67.363,67.929
seed8,window32.gds,4,5,38.493,48.521
seed8,window33.gds,18,5,173.219,48.521
seed8,window34.gds,5,5,48.116,48.521
seed8,window35.gds,12,11,115.479,106.745
seed8,window36.gds,11,11,105.856,106.745
seed8,window37.gds,13,9,125.102,87.337
seed8,window38.gds,11,7,105.856,67.929
seed8,window39.gds,17,6,163.595,58.225
seed8,window40.gds,3,8,28.870,77.633
seed8,window41.gds,19,9,182.842,87.337
seed8,window42.gds,12,8,115.479,77.633
seed8,window43.gds,13,10,125.102,97.041
seed8,window44.gds,4,11,38.493,106.745
seed8,window45.gds,12,9,115.479,87.337
seed8,window46.gds,10,5,96.233,48.521
seed8,window47.gds,19,10,182.842,97.041
seed8,window48.gds,11,10,105.856,97.041
seed8,window49.gds,20,10,192.465,97.041
seed8,window50.gds,3,9,28.870,87.337
seed8,window51.gds,18,10,173.219,97.041
seed8,window52.gds,19,4,182.842,38.816
seed8,window53.gds,5,4,48.116,38.816
seed8,window54.gds,10,6,96.233,58.225
seed8,window55.gds,12,5,115.479,48.521
seed8,window56.gds,10,11,96.233,106.745
seed8,window57.gds,13,5,125.102,48.521
seed8,window58.gds,14,12,134.726,116.449
seed8,window59.gds,17,9,163.595,87.337
seed8,window60.gds,15,3,144.349,29.112
seed8,window61.gds,19,11,182.842,106.745
seed8,window62.gds,3,5,28.870,48.521
seed8,window63.gds,23,4,221.335,38.816
seed8,window64.gds,14,11,134.726,106.745
seed8,window65.gds,9,3,86.609,29.112
seed8,window66.gds,22,8,211.712,77.633
seed8,window67.gds,22,6,211.712,58.225
seed8,window68.gds,12,7,115.479,67.929
seed8,window69.gds,5,12,48.116,116.449
seed8,window70.gds,10,3,96.233,29.112
seed8,window71.gds,22,3,211.712,29.112
seed8,window72.gds,21,3,202.088,29.112
seed8,window73.gds,12,12,115.479,116.449
seed8,window74.gds,4,3,38.493,29.112
seed8,window75.gds,1,3,9.623,29.112
seed8,window76.gds,19,3,182.842,29.112
seed8,window77.gds,2,3,19.247,29.112
seed8,window78.gds,21,12,202.088,116.449
seed8,window79.gds,13,1,125.102,9.704
seed8,window80.gds,13,14,125.102,135.858
seed8,window81.gds,8,0,76.986,0.000
seed9,window0.gds,19,7,182.842,67.929
seed9,window1.gds,14,6,134.726,58.225
seed9,window2.gds,14,7,134.726,67.929
seed9,window3.gds,9,7,86.609,67.929
seed9,window4.gds,9,6,86.609,58.225
seed9,window5.gds,18,6,173.219,58.225
seed9,window6.gds,9,4,86.609,38.816
seed9,window7.gds,18,7,173.219,67.929
seed9,window8.gds,9,8,86.609,77.633
seed9,window9.gds,18,9,173.219,87.337
seed9,window10.gds,19,6,182.842,58.225
seed9,window11.gds,21,4,202.088,38.816
seed9,window12.gds,19,8,182.842,77.633
seed9,window13.gds,8,6,76.986,58.225
seed9,window14.gds,11,6,105.856,58.225
seed9,window15.gds,7,11,67.363,106.745
seed9,window16.gds,7,6,67.363,58.225
seed9,window17.gds,2,4,19.247,38.816
seed9,window18.gds,14,5,134.726,48.521
seed9,window19.gds,14,4,134.726,38.816
seed9,window20.gds,17,8,163.595,77.633
seed9,window21.gds,6,5,57.740,48.521
seed9,window22.gds,15,5,144.349,48.521
seed9,window23.gds,4,4,38.493,38.816
seed9,window24.gds,19,5,182.842,48.521
seed9,window25.gds,7,5,67.363,48.521
seed9,window26.gds,8,4,76.986,38.816
seed9,window27.gds,10,9,96.233,87.337
seed9,window28.gds,11,5,105.856,48.521
seed9,window29.gds,8,11,76.986,106.745
seed9,window30.gds,5,7,48.116,67.929
seed9,window31.gds,5,5,48.116,48.521
seed9,window32.gds,12,11,115.479,106.745
seed9,window33.gds,9,5,86.609,48.521
seed9,window34.gds,17,7,163.595,67.929
seed9,window35.gds,9,10,86.609,97.041
seed9,window36.gds,5,6,48.116,58.225
seed9,window37.gds,22,4,211.712,38.816
seed9,window38.gds,9,9,86.609,87.337
seed9,window39.gds,11,7,105.856,67.929
seed9,window40.gds,15,7,144.349,67.929
seed9,window41.gds,13,8,125.102,77.633
seed9,window42.gds,18,4,173.219,38.816
seed9,window43.gds,4,8,38.493,77.633
seed9,window44.gds,13,10,125.102,97.041
seed9,window45.gds,12,9,115.479,87.337
seed9,window46.gds,11,10,105.856,97.041
seed9,window47.gds,6,8,57.740,77.633
seed9,window48.gds,12,10,115.479,97.041
seed9,window49.gds,21,6,202.088,58.225
seed9,window50.gds,21,9,202.088,87.337
seed9,window51.gds,20,9,192.465,87.337
seed9,window52.gds,21,10,202.088,97.041
seed9,window53.gds,7,9,67.363,87.337
seed9,window54.gds,3,10,28.870,97.041
seed9,window55.gds,13,5,125.102,48.521
seed9,window56.gds,18,11,173.219,106.745
seed9,window57.gds,15,8,144.349,77.633
seed9,window58.gds,11,3,105.856,29.112
seed9,window59.gds,8,5,76.986,48.521
seed9,window60.gds,14,3,134.726,29.112
seed9,window61.gds,23,4,221.335,38.816
seed9,window62.gds,14,11,134.726,106.745
seed9,window63.gds,22,11,211.712,106.745
seed9,window64.gds,5,9,48.116,87.337
seed9,window65.gds,16,6,153.972,58.225
seed9,window66.gds,16,8,153.972,77.633
seed9,window67.gds,22,8,211.712,77.633
seed9,window68.gds,13,7,125.102,67.929
seed9,window69.gds,7,12,67.363,116.449
seed9,window70.gds,16,4,153.972,38.816
seed9,window71.gds,10,3,96.233,29.112
seed9,window72.gds,2,5,19.247,48.521
seed9,window73.gds,0,11,0.000,106.745
seed9,window74.gds,3,3,28.870,29.112
seed9,window75.gds,2,3,19.247,29.112
seed9,window76.gds,17,12,163.595,116.449
seed9,window77.gds,15,2,144.349,19.408
seed9,window78.gds,18,14,173.219,135.858
seed9,window79.gds,5,14,48.116,135.858
seed9,window80.gds,16,0,153.972,0.000
seed9,window81.gds,4,15,38.493,145.562
