[power]
sources.VDD = [
  ["M7", 1224.152, 16.071],
  ["M7", 1224.152, 46.071],
  ["M7", 1224.152, 76.071],
  ["M7", 1224.152, 106.071],
  ["M7", 1224.152, 136.071],
  ["M7", 1224.152, 166.071],
  ["M7", 1224.152, 196.071],
  ["M7", 1213.352, 16.071],
  ["M7", 1213.352, 46.071],
  ["M7", 1213.352, 76.071],
  ["M7", 1213.352, 106.071],
  ["M7", 1213.352, 136.071],
  ["M7", 1213.352, 166.071],
  ["M7", 1213.352, 196.071],
  ["M7", 1202.552, 16.071],
  ["M7", 1202.552, 46.071],
  ["M7", 1202.552, 76.071],
  ["M7", 1202.552, 106.071],
  ["M7", 1202.552, 136.071],
  ["M7", 1202.552, 166.071],
  ["M7", 1202.552, 196.071],
  ["M7", 1191.752, 16.071],
  ["M7", 1191.752, 46.071],
  ["M7", 1191.752, 76.071],
  ["M7", 1191.752, 106.071],
  ["M7", 1191.752, 136.071],
  ["M7", 1191.752, 166.071],
  ["M7", 1191.752, 196.071],
  ["M7", 1180.952, 16.071],
  ["M7", 1180.952, 46.071],
  ["M7", 1180.952, 76.071],
  ["M7", 1180.952, 106.071],
  ["M7", 1180.952, 136.071],
  ["M7", 1180.952, 166.071],
  ["M7", 1180.952, 196.071],
  ["M7", 1170.152, 16.071],
  ["M7", 1170.152, 46.071],
  ["M7", 1170.152, 76.071],
  ["M7", 1170.152, 106.071],
  ["M7", 1170.152, 136.071],
  ["M7", 1170.152, 166.071],
  ["M7", 1170.152, 196.071],
  ["M7", 1159.352, 16.071],
  ["M7", 1159.352, 46.071],
  ["M7", 1159.352, 76.071],
  ["M7", 1159.352, 106.071],
  ["M7", 1159.352, 136.071],
  ["M7", 1159.352, 166.071],
  ["M7", 1159.352, 196.071],
  ["M7", 1148.552, 16.071],
  ["M7", 1148.552, 46.071],
  ["M7", 1148.552, 76.071],
  ["M7", 1148.552, 106.071],
  ["M7", 1148.552, 136.071],
  ["M7", 1148.552, 166.071],
  ["M7", 1148.552, 196.071],
  ["M7", 1137.752, 16.071],
  ["M7", 1137.752, 46.071],
  ["M7", 1137.752, 76.071],
  ["M7", 1137.752, 106.071],
  ["M7", 1137.752, 136.071],
  ["M7", 1137.752, 166.071],
  ["M7", 1137.752, 196.071],
  ["M7", 1126.952, 16.071],
  ["M7", 1126.952, 46.071],
  ["M7", 1126.952, 76.071],
  ["M7", 1126.952, 106.071],
  ["M7", 1126.952, 136.071],
  ["M7", 1126.952, 166.071],
  ["M7", 1126.952, 196.071],
  ["M7", 1116.152, 16.071],
  ["M7", 1116.152, 46.071],
  ["M7", 1116.152, 76.071],
  ["M7", 1116.152, 106.071],
  ["M7", 1116.152, 136.071],
  ["M7", 1116.152, 166.071],
  ["M7", 1116.152, 196.071],
  ["M7", 1105.352, 16.071],
  ["M7", 1105.352, 46.071],
  ["M7", 1105.352, 76.071],
  ["M7", 1105.352, 106.071],
  ["M7", 1105.352, 136.071],
  ["M7", 1105.352, 166.071],
  ["M7", 1105.352, 196.071],
  ["M7", 1094.552, 16.071],
  ["M7", 1094.552, 46.071],
  ["M7", 1094.552, 76.071],
  ["M7", 1094.552, 106.071],
  ["M7", 1094.552, 136.071],
  ["M7", 1094.552, 166.071],
  ["M7", 1094.552, 196.071],
  ["M7", 1083.752, 16.071],
  ["M7", 1083.752, 46.071],
  ["M7", 1083.752, 76.071],
  ["M7", 1083.752, 106.071],
  ["M7", 1083.752, 136.071],
  ["M7", 1083.752, 166.071],
  ["M7", 1083.752, 196.071],
  ["M7", 1072.952, 16.071],
  ["M7", 1072.952, 46.071],
  ["M7", 1072.952, 76.071],
  ["M7", 1072.952, 106.071],
  ["M7", 1072.952, 136.071],
  ["M7", 1072.952, 166.071],
  ["M7", 1072.952, 196.071],
  ["M7", 1062.152, 16.071],
  ["M7", 1062.152, 46.071],
  ["M7", 1062.152, 76.071],
  ["M7", 1062.152, 106.071],
  ["M7", 1062.152, 136.071],
  ["M7", 1062.152, 166.071],
  ["M7", 1062.152, 196.071],
  ["M7", 1051.352, 16.071],
  ["M7", 1051.352, 46.071],
  ["M7", 1051.352, 76.071],
  ["M7", 1051.352, 106.071],
  ["M7", 1051.352, 136.071],
  ["M7", 1051.352, 166.071],
  ["M7", 1051.352, 196.071],
  ["M7", 1040.552, 16.071],
  ["M7", 1040.552, 46.071],
  ["M7", 1040.552, 76.071],
  ["M7", 1040.552, 106.071],
  ["M7", 1040.552, 136.071],
  ["M7", 1040.552, 166.071],
  ["M7", 1040.552, 196.071],
  ["M7", 1029.752, 16.071],
  ["M7", 1029.752, 46.071],
  ["M7", 1029.752, 76.071],
  ["M7", 1029.752, 106.071],
  ["M7", 1029.752, 136.071],
  ["M7", 1029.752, 166.071],
  ["M7", 1029.752, 196.071],
  ["M7", 1018.952, 16.071],
  ["M7", 1018.952, 46.071],
  ["M7", 1018.952, 76.071],
  ["M7", 1018.952, 106.071],
  ["M7", 1018.952, 136.071],
  ["M7", 1018.952, 166.071],
  ["M7", 1018.952, 196.071],
  ["M7", 1008.152, 16.071],
  ["M7", 1008.152, 46.071],
  ["M7", 1008.152, 76.071],
  ["M7", 1008.152, 106.071],
  ["M7", 1008.152, 136.071],
  ["M7", 1008.152, 166.071],
  ["M7", 1008.152, 196.071],
  ["M7", 997.352, 16.071],
  ["M7", 997.352, 46.071],
  ["M7", 997.352, 76.071],
  ["M7", 997.352, 106.071],
  ["M7", 997.352, 136.071],
  ["M7", 997.352, 166.071],
  ["M7", 997.352, 196.071],
  ["M7", 986.552, 16.071],
  ["M7", 986.552, 46.071],
  ["M7", 986.552, 76.071],
  ["M7", 986.552, 106.071],
  ["M7", 986.552, 136.071],
  ["M7", 986.552, 166.071],
  ["M7", 986.552, 196.071],
  ["M7", 975.752, 16.071],
  ["M7", 975.752, 46.071],
  ["M7", 975.752, 76.071],
  ["M7", 975.752, 106.071],
  ["M7", 975.752, 136.071],
  ["M7", 975.752, 166.071],
  ["M7", 975.752, 196.071],
  ["M7", 964.952, 16.071],
  ["M7", 964.952, 46.071],
  ["M7", 964.952, 76.071],
  ["M7", 964.952, 106.071],
  ["M7", 964.952, 136.071],
  ["M7", 964.952, 166.071],
  ["M7", 964.952, 196.071],
  ["M7", 954.152, 16.071],
  ["M7", 954.152, 46.071],
  ["M7", 954.152, 76.071],
  ["M7", 954.152, 106.071],
  ["M7", 954.152, 136.071],
  ["M7", 954.152, 166.071],
  ["M7", 954.152, 196.071],
  ["M7", 943.352, 16.071],
  ["M7", 943.352, 46.071],
  ["M7", 943.352, 76.071],
  ["M7", 943.352, 106.071],
  ["M7", 943.352, 136.071],
  ["M7", 943.352, 166.071],
  ["M7", 943.352, 196.071],
  ["M7", 932.552, 16.071],
  ["M7", 932.552, 46.071],
  ["M7", 932.552, 76.071],
  ["M7", 932.552, 106.071],
  ["M7", 932.552, 136.071],
  ["M7", 932.552, 166.071],
  ["M7", 932.552, 196.071],
  ["M7", 921.752, 16.071],
  ["M7", 921.752, 46.071],
  ["M7", 921.752, 76.071],
  ["M7", 921.752, 106.071],
  ["M7", 921.752, 136.071],
  ["M7", 921.752, 166.071],
  ["M7", 921.752, 196.071],
  ["M7", 910.952, 16.071],
  ["M7", 910.952, 46.071],
  ["M7", 910.952, 76.071],
  ["M7", 910.952, 106.071],
  ["M7", 910.952, 136.071],
  ["M7", 910.952, 166.071],
  ["M7", 910.952, 196.071],
  ["M7", 900.152, 16.071],
  ["M7", 900.152, 46.071],
  ["M7", 900.152, 76.071],
  ["M7", 900.152, 106.071],
  ["M7", 900.152, 136.071],
  ["M7", 900.152, 166.071],
  ["M7", 900.152, 196.071],
  ["M7", 889.352, 16.071],
  ["M7", 889.352, 46.071],
  ["M7", 889.352, 76.071],
  ["M7", 889.352, 106.071],
  ["M7", 889.352, 136.071],
  ["M7", 889.352, 166.071],
  ["M7", 889.352, 196.071],
  ["M7", 878.552, 16.071],
  ["M7", 878.552, 46.071],
  ["M7", 878.552, 76.071],
  ["M7", 878.552, 106.071],
  ["M7", 878.552, 136.071],
  ["M7", 878.552, 166.071],
  ["M7", 878.552, 196.071],
  ["M7", 867.752, 16.071],
  ["M7", 867.752, 46.071],
  ["M7", 867.752, 76.071],
  ["M7", 867.752, 106.071],
  ["M7", 867.752, 136.071],
  ["M7", 867.752, 166.071],
  ["M7", 867.752, 196.071],
  ["M7", 856.952, 16.071],
  ["M7", 856.952, 46.071],
  ["M7", 856.952, 76.071],
  ["M7", 856.952, 106.071],
  ["M7", 856.952, 136.071],
  ["M7", 856.952, 166.071],
  ["M7", 856.952, 196.071],
  ["M7", 846.152, 16.071],
  ["M7", 846.152, 46.071],
  ["M7", 846.152, 76.071],
  ["M7", 846.152, 106.071],
  ["M7", 846.152, 136.071],
  ["M7", 846.152, 166.071],
  ["M7", 846.152, 196.071],
  ["M7", 835.352, 16.071],
  ["M7", 835.352, 46.071],
  ["M7", 835.352, 76.071],
  ["M7", 835.352, 106.071],
  ["M7", 835.352, 136.071],
  ["M7", 835.352, 166.071],
  ["M7", 835.352, 196.071],
  ["M7", 824.552, 16.071],
  ["M7", 824.552, 46.071],
  ["M7", 824.552, 76.071],
  ["M7", 824.552, 106.071],
  ["M7", 824.552, 136.071],
  ["M7", 824.552, 166.071],
  ["M7", 824.552, 196.071],
  ["M7", 813.752, 16.071],
  ["M7", 813.752, 46.071],
  ["M7", 813.752, 76.071],
  ["M7", 813.752, 106.071],
  ["M7", 813.752, 136.071],
  ["M7", 813.752, 166.071],
  ["M7", 813.752, 196.071],
  ["M7", 802.952, 16.071],
  ["M7", 802.952, 46.071],
  ["M7", 802.952, 76.071],
  ["M7", 802.952, 106.071],
  ["M7", 802.952, 136.071],
  ["M7", 802.952, 166.071],
  ["M7", 802.952, 196.071],
  ["M7", 792.152, 16.071],
  ["M7", 792.152, 46.071],
  ["M7", 792.152, 76.071],
  ["M7", 792.152, 106.071],
  ["M7", 792.152, 136.071],
  ["M7", 792.152, 166.071],
  ["M7", 792.152, 196.071],
  ["M7", 781.352, 16.071],
  ["M7", 781.352, 46.071],
  ["M7", 781.352, 76.071],
  ["M7", 781.352, 106.071],
  ["M7", 781.352, 136.071],
  ["M7", 781.352, 166.071],
  ["M7", 781.352, 196.071],
  ["M7", 770.552, 16.071],
  ["M7", 770.552, 46.071],
  ["M7", 770.552, 76.071],
  ["M7", 770.552, 106.071],
  ["M7", 770.552, 136.071],
  ["M7", 770.552, 166.071],
  ["M7", 770.552, 196.071],
  ["M7", 759.752, 16.071],
  ["M7", 759.752, 46.071],
  ["M7", 759.752, 76.071],
  ["M7", 759.752, 106.071],
  ["M7", 759.752, 136.071],
  ["M7", 759.752, 166.071],
  ["M7", 759.752, 196.071],
  ["M7", 748.952, 16.071],
  ["M7", 748.952, 46.071],
  ["M7", 748.952, 76.071],
  ["M7", 748.952, 106.071],
  ["M7", 748.952, 136.071],
  ["M7", 748.952, 166.071],
  ["M7", 748.952, 196.071],
  ["M7", 738.152, 16.071],
  ["M7", 738.152, 46.071],
  ["M7", 738.152, 76.071],
  ["M7", 738.152, 106.071],
  ["M7", 738.152, 136.071],
  ["M7", 738.152, 166.071],
  ["M7", 738.152, 196.071],
  ["M7", 727.352, 16.071],
  ["M7", 727.352, 46.071],
  ["M7", 727.352, 76.071],
  ["M7", 727.352, 106.071],
  ["M7", 727.352, 136.071],
  ["M7", 727.352, 166.071],
  ["M7", 727.352, 196.071],
  ["M7", 716.552, 16.071],
  ["M7", 716.552, 46.071],
  ["M7", 716.552, 76.071],
  ["M7", 716.552, 106.071],
  ["M7", 716.552, 136.071],
  ["M7", 716.552, 166.071],
  ["M7", 716.552, 196.071],
  ["M7", 705.752, 16.071],
  ["M7", 705.752, 46.071],
  ["M7", 705.752, 76.071],
  ["M7", 705.752, 106.071],
  ["M7", 705.752, 136.071],
  ["M7", 705.752, 166.071],
  ["M7", 705.752, 196.071],
  ["M7", 694.952, 16.071],
  ["M7", 694.952, 46.071],
  ["M7", 694.952, 76.071],
  ["M7", 694.952, 106.071],
  ["M7", 694.952, 136.071],
  ["M7", 694.952, 166.071],
  ["M7", 694.952, 196.071],
  ["M7", 684.152, 16.071],
  ["M7", 684.152, 46.071],
  ["M7", 684.152, 76.071],
  ["M7", 684.152, 106.071],
  ["M7", 684.152, 136.071],
  ["M7", 684.152, 166.071],
  ["M7", 684.152, 196.071],
  ["M7", 673.352, 16.071],
  ["M7", 673.352, 46.071],
  ["M7", 673.352, 76.071],
  ["M7", 673.352, 106.071],
  ["M7", 673.352, 136.071],
  ["M7", 673.352, 166.071],
  ["M7", 673.352, 196.071],
  ["M7", 662.552, 16.071],
  ["M7", 662.552, 46.071],
  ["M7", 662.552, 76.071],
  ["M7", 662.552, 106.071],
  ["M7", 662.552, 136.071],
  ["M7", 662.552, 166.071],
  ["M7", 662.552, 196.071],
  ["M7", 651.752, 16.071],
  ["M7", 651.752, 46.071],
  ["M7", 651.752, 76.071],
  ["M7", 651.752, 106.071],
  ["M7", 651.752, 136.071],
  ["M7", 651.752, 166.071],
  ["M7", 651.752, 196.071],
  ["M7", 640.952, 16.071],
  ["M7", 640.952, 46.071],
  ["M7", 640.952, 76.071],
  ["M7", 640.952, 106.071],
  ["M7", 640.952, 136.071],
  ["M7", 640.952, 166.071],
  ["M7", 640.952, 196.071],
  ["M7", 630.152, 16.071],
  ["M7", 630.152, 46.071],
  ["M7", 630.152, 76.071],
  ["M7", 630.152, 106.071],
  ["M7", 630.152, 136.071],
  ["M7", 630.152, 166.071],
  ["M7", 630.152, 196.071],
  ["M7", 619.352, 16.071],
  ["M7", 619.352, 46.071],
  ["M7", 619.352, 76.071],
  ["M7", 619.352, 106.071],
  ["M7", 619.352, 136.071],
  ["M7", 619.352, 166.071],
  ["M7", 619.352, 196.071],
  ["M7", 608.552, 16.071],
  ["M7", 608.552, 46.071],
  ["M7", 608.552, 76.071],
  ["M7", 608.552, 106.071],
  ["M7", 608.552, 136.071],
  ["M7", 608.552, 166.071],
  ["M7", 608.552, 196.071],
  ["M7", 597.752, 16.071],
  ["M7", 597.752, 46.071],
  ["M7", 597.752, 76.071],
  ["M7", 597.752, 106.071],
  ["M7", 597.752, 136.071],
  ["M7", 597.752, 166.071],
  ["M7", 597.752, 196.071],
  ["M7", 586.952, 16.071],
  ["M7", 586.952, 46.071],
  ["M7", 586.952, 76.071],
  ["M7", 586.952, 106.071],
  ["M7", 586.952, 136.071],
  ["M7", 586.952, 166.071],
  ["M7", 586.952, 196.071],
  ["M7", 576.152, 16.071],
  ["M7", 576.152, 46.071],
  ["M7", 576.152, 76.071],
  ["M7", 576.152, 106.071],
  ["M7", 576.152, 136.071],
  ["M7", 576.152, 166.071],
  ["M7", 576.152, 196.071],
  ["M7", 565.352, 16.071],
  ["M7", 565.352, 46.071],
  ["M7", 565.352, 76.071],
  ["M7", 565.352, 106.071],
  ["M7", 565.352, 136.071],
  ["M7", 565.352, 166.071],
  ["M7", 565.352, 196.071],
  ["M7", 554.552, 16.071],
  ["M7", 554.552, 46.071],
  ["M7", 554.552, 76.071],
  ["M7", 554.552, 106.071],
  ["M7", 554.552, 136.071],
  ["M7", 554.552, 166.071],
  ["M7", 554.552, 196.071],
  ["M7", 543.752, 16.071],
  ["M7", 543.752, 46.071],
  ["M7", 543.752, 76.071],
  ["M7", 543.752, 106.071],
  ["M7", 543.752, 136.071],
  ["M7", 543.752, 166.071],
  ["M7", 543.752, 196.071],
  ["M7", 532.952, 16.071],
  ["M7", 532.952, 46.071],
  ["M7", 532.952, 76.071],
  ["M7", 532.952, 106.071],
  ["M7", 532.952, 136.071],
  ["M7", 532.952, 166.071],
  ["M7", 532.952, 196.071],
  ["M7", 522.152, 16.071],
  ["M7", 522.152, 46.071],
  ["M7", 522.152, 76.071],
  ["M7", 522.152, 106.071],
  ["M7", 522.152, 136.071],
  ["M7", 522.152, 166.071],
  ["M7", 522.152, 196.071],
  ["M7", 511.352, 16.071],
  ["M7", 511.352, 46.071],
  ["M7", 511.352, 76.071],
  ["M7", 511.352, 106.071],
  ["M7", 511.352, 136.071],
  ["M7", 511.352, 166.071],
  ["M7", 511.352, 196.071],
  ["M7", 500.552, 16.071],
  ["M7", 500.552, 46.071],
  ["M7", 500.552, 76.071],
  ["M7", 500.552, 106.071],
  ["M7", 500.552, 136.071],
  ["M7", 500.552, 166.071],
  ["M7", 500.552, 196.071],
  ["M7", 489.752, 16.071],
  ["M7", 489.752, 46.071],
  ["M7", 489.752, 76.071],
  ["M7", 489.752, 106.071],
  ["M7", 489.752, 136.071],
  ["M7", 489.752, 166.071],
  ["M7", 489.752, 196.071],
  ["M7", 478.952, 16.071],
  ["M7", 478.952, 46.071],
  ["M7", 478.952, 76.071],
  ["M7", 478.952, 106.071],
  ["M7", 478.952, 136.071],
  ["M7", 478.952, 166.071],
  ["M7", 478.952, 196.071],
  ["M7", 468.152, 16.071],
  ["M7", 468.152, 46.071],
  ["M7", 468.152, 76.071],
  ["M7", 468.152, 106.071],
  ["M7", 468.152, 136.071],
  ["M7", 468.152, 166.071],
  ["M7", 468.152, 196.071],
  ["M7", 457.352, 16.071],
  ["M7", 457.352, 46.071],
  ["M7", 457.352, 76.071],
  ["M7", 457.352, 106.071],
  ["M7", 457.352, 136.071],
  ["M7", 457.352, 166.071],
  ["M7", 457.352, 196.071],
  ["M7", 446.552, 16.071],
  ["M7", 446.552, 46.071],
  ["M7", 446.552, 76.071],
  ["M7", 446.552, 106.071],
  ["M7", 446.552, 136.071],
  ["M7", 446.552, 166.071],
  ["M7", 446.552, 196.071],
  ["M7", 435.752, 16.071],
  ["M7", 435.752, 46.071],
  ["M7", 435.752, 76.071],
  ["M7", 435.752, 106.071],
  ["M7", 435.752, 136.071],
  ["M7", 435.752, 166.071],
  ["M7", 435.752, 196.071],
  ["M7", 424.952, 16.071],
  ["M7", 424.952, 46.071],
  ["M7", 424.952, 76.071],
  ["M7", 424.952, 106.071],
  ["M7", 424.952, 136.071],
  ["M7", 424.952, 166.071],
  ["M7", 424.952, 196.071],
  ["M7", 414.152, 16.071],
  ["M7", 414.152, 46.071],
  ["M7", 414.152, 76.071],
  ["M7", 414.152, 106.071],
  ["M7", 414.152, 136.071],
  ["M7", 414.152, 166.071],
  ["M7", 414.152, 196.071],
  ["M7", 403.352, 16.071],
  ["M7", 403.352, 46.071],
  ["M7", 403.352, 76.071],
  ["M7", 403.352, 106.071],
  ["M7", 403.352, 136.071],
  ["M7", 403.352, 166.071],
  ["M7", 403.352, 196.071],
  ["M7", 392.552, 16.071],
  ["M7", 392.552, 46.071],
  ["M7", 392.552, 76.071],
  ["M7", 392.552, 106.071],
  ["M7", 392.552, 136.071],
  ["M7", 392.552, 166.071],
  ["M7", 392.552, 196.071],
  ["M7", 381.752, 16.071],
  ["M7", 381.752, 46.071],
  ["M7", 381.752, 76.071],
  ["M7", 381.752, 106.071],
  ["M7", 381.752, 136.071],
  ["M7", 381.752, 166.071],
  ["M7", 381.752, 196.071],
  ["M7", 370.952, 16.071],
  ["M7", 370.952, 46.071],
  ["M7", 370.952, 76.071],
  ["M7", 370.952, 106.071],
  ["M7", 370.952, 136.071],
  ["M7", 370.952, 166.071],
  ["M7", 370.952, 196.071],
  ["M7", 360.152, 16.071],
  ["M7", 360.152, 46.071],
  ["M7", 360.152, 76.071],
  ["M7", 360.152, 106.071],
  ["M7", 360.152, 136.071],
  ["M7", 360.152, 166.071],
  ["M7", 360.152, 196.071],
  ["M7", 349.352, 16.071],
  ["M7", 349.352, 46.071],
  ["M7", 349.352, 76.071],
  ["M7", 349.352, 106.071],
  ["M7", 349.352, 136.071],
  ["M7", 349.352, 166.071],
  ["M7", 349.352, 196.071],
  ["M7", 338.552, 16.071],
  ["M7", 338.552, 46.071],
  ["M7", 338.552, 76.071],
  ["M7", 338.552, 106.071],
  ["M7", 338.552, 136.071],
  ["M7", 338.552, 166.071],
  ["M7", 338.552, 196.071],
  ["M7", 327.752, 16.071],
  ["M7", 327.752, 46.071],
  ["M7", 327.752, 76.071],
  ["M7", 327.752, 106.071],
  ["M7", 327.752, 136.071],
  ["M7", 327.752, 166.071],
  ["M7", 327.752, 196.071],
  ["M7", 316.952, 16.071],
  ["M7", 316.952, 46.071],
  ["M7", 316.952, 76.071],
  ["M7", 316.952, 106.071],
  ["M7", 316.952, 136.071],
  ["M7", 316.952, 166.071],
  ["M7", 316.952, 196.071],
  ["M7", 306.152, 16.071],
  ["M7", 306.152, 46.071],
  ["M7", 306.152, 76.071],
  ["M7", 306.152, 106.071],
  ["M7", 306.152, 136.071],
  ["M7", 306.152, 166.071],
  ["M7", 306.152, 196.071],
  ["M7", 295.352, 16.071],
  ["M7", 295.352, 46.071],
  ["M7", 295.352, 76.071],
  ["M7", 295.352, 106.071],
  ["M7", 295.352, 136.071],
  ["M7", 295.352, 166.071],
  ["M7", 295.352, 196.071],
  ["M7", 284.552, 16.071],
  ["M7", 284.552, 46.071],
  ["M7", 284.552, 76.071],
  ["M7", 284.552, 106.071],
  ["M7", 284.552, 136.071],
  ["M7", 284.552, 166.071],
  ["M7", 284.552, 196.071],
  ["M7", 273.752, 16.071],
  ["M7", 273.752, 46.071],
  ["M7", 273.752, 76.071],
  ["M7", 273.752, 106.071],
  ["M7", 273.752, 136.071],
  ["M7", 273.752, 166.071],
  ["M7", 273.752, 196.071],
  ["M7", 262.952, 16.071],
  ["M7", 262.952, 46.071],
  ["M7", 262.952, 76.071],
  ["M7", 262.952, 106.071],
  ["M7", 262.952, 136.071],
  ["M7", 262.952, 166.071],
  ["M7", 262.952, 196.071],
  ["M7", 252.152, 16.071],
  ["M7", 252.152, 46.071],
  ["M7", 252.152, 76.071],
  ["M7", 252.152, 106.071],
  ["M7", 252.152, 136.071],
  ["M7", 252.152, 166.071],
  ["M7", 252.152, 196.071],
  ["M7", 241.352, 16.071],
  ["M7", 241.352, 46.071],
  ["M7", 241.352, 76.071],
  ["M7", 241.352, 106.071],
  ["M7", 241.352, 136.071],
  ["M7", 241.352, 166.071],
  ["M7", 241.352, 196.071],
  ["M7", 230.552, 16.071],
  ["M7", 230.552, 46.071],
  ["M7", 230.552, 76.071],
  ["M7", 230.552, 106.071],
  ["M7", 230.552, 136.071],
  ["M7", 230.552, 166.071],
  ["M7", 230.552, 196.071],
  ["M7", 219.752, 16.071],
  ["M7", 219.752, 46.071],
  ["M7", 219.752, 76.071],
  ["M7", 219.752, 106.071],
  ["M7", 219.752, 136.071],
  ["M7", 219.752, 166.071],
  ["M7", 219.752, 196.071],
  ["M7", 208.952, 16.071],
  ["M7", 208.952, 46.071],
  ["M7", 208.952, 76.071],
  ["M7", 208.952, 106.071],
  ["M7", 208.952, 136.071],
  ["M7", 208.952, 166.071],
  ["M7", 208.952, 196.071],
  ["M7", 198.152, 16.071],
  ["M7", 198.152, 46.071],
  ["M7", 198.152, 76.071],
  ["M7", 198.152, 106.071],
  ["M7", 198.152, 136.071],
  ["M7", 198.152, 166.071],
  ["M7", 198.152, 196.071],
  ["M7", 187.352, 16.071],
  ["M7", 187.352, 46.071],
  ["M7", 187.352, 76.071],
  ["M7", 187.352, 106.071],
  ["M7", 187.352, 136.071],
  ["M7", 187.352, 166.071],
  ["M7", 187.352, 196.071],
  ["M7", 176.552, 16.071],
  ["M7", 176.552, 46.071],
  ["M7", 176.552, 76.071],
  ["M7", 176.552, 106.071],
  ["M7", 176.552, 136.071],
  ["M7", 176.552, 166.071],
  ["M7", 176.552, 196.071],
  ["M7", 165.752, 16.071],
  ["M7", 165.752, 46.071],
  ["M7", 165.752, 76.071],
  ["M7", 165.752, 106.071],
  ["M7", 165.752, 136.071],
  ["M7", 165.752, 166.071],
  ["M7", 165.752, 196.071],
  ["M7", 154.952, 16.071],
  ["M7", 154.952, 46.071],
  ["M7", 154.952, 76.071],
  ["M7", 154.952, 106.071],
  ["M7", 154.952, 136.071],
  ["M7", 154.952, 166.071],
  ["M7", 154.952, 196.071],
  ["M7", 144.152, 16.071],
  ["M7", 144.152, 46.071],
  ["M7", 144.152, 76.071],
  ["M7", 144.152, 106.071],
  ["M7", 144.152, 136.071],
  ["M7", 144.152, 166.071],
  ["M7", 144.152, 196.071],
  ["M7", 133.352, 16.071],
  ["M7", 133.352, 46.071],
  ["M7", 133.352, 76.071],
  ["M7", 133.352, 106.071],
  ["M7", 133.352, 136.071],
  ["M7", 133.352, 166.071],
  ["M7", 133.352, 196.071],
  ["M7", 122.552, 16.071],
  ["M7", 122.552, 46.071],
  ["M7", 122.552, 76.071],
  ["M7", 122.552, 106.071],
  ["M7", 122.552, 136.071],
  ["M7", 122.552, 166.071],
  ["M7", 122.552, 196.071],
  ["M7", 111.752, 16.071],
  ["M7", 111.752, 46.071],
  ["M7", 111.752, 76.071],
  ["M7", 111.752, 106.071],
  ["M7", 111.752, 136.071],
  ["M7", 111.752, 166.071],
  ["M7", 111.752, 196.071],
  ["M7", 100.952, 16.071],
  ["M7", 100.952, 46.071],
  ["M7", 100.952, 76.071],
  ["M7", 100.952, 106.071],
  ["M7", 100.952, 136.071],
  ["M7", 100.952, 166.071],
  ["M7", 100.952, 196.071],
  ["M7", 90.152, 16.071],
  ["M7", 90.152, 46.071],
  ["M7", 90.152, 76.071],
  ["M7", 90.152, 106.071],
  ["M7", 90.152, 136.071],
  ["M7", 90.152, 166.071],
  ["M7", 90.152, 196.071],
  ["M7", 79.352, 16.071],
  ["M7", 79.352, 46.071],
  ["M7", 79.352, 76.071],
  ["M7", 79.352, 106.071],
  ["M7", 79.352, 136.071],
  ["M7", 79.352, 166.071],
  ["M7", 79.352, 196.071],
  ["M7", 68.552, 16.071],
  ["M7", 68.552, 46.071],
  ["M7", 68.552, 76.071],
  ["M7", 68.552, 106.071],
  ["M7", 68.552, 136.071],
  ["M7", 68.552, 166.071],
  ["M7", 68.552, 196.071],
  ["M7", 57.752, 16.071],
  ["M7", 57.752, 46.071],
  ["M7", 57.752, 76.071],
  ["M7", 57.752, 106.071],
  ["M7", 57.752, 136.071],
  ["M7", 57.752, 166.071],
  ["M7", 57.752, 196.071],
  ["M7", 46.952, 16.071],
  ["M7", 46.952, 46.071],
  ["M7", 46.952, 76.071],
  ["M7", 46.952, 106.071],
  ["M7", 46.952, 136.071],
  ["M7", 46.952, 166.071],
  ["M7", 46.952, 196.071],
  ["M7", 36.152, 16.071],
  ["M7", 36.152, 46.071],
  ["M7", 36.152, 76.071],
  ["M7", 36.152, 106.071],
  ["M7", 36.152, 136.071],
  ["M7", 36.152, 166.071],
  ["M7", 36.152, 196.071],
  ["M7", 25.352, 16.071],
  ["M7", 25.352, 46.071],
  ["M7", 25.352, 76.071],
  ["M7", 25.352, 106.071],
  ["M7", 25.352, 136.071],
  ["M7", 25.352, 166.071],
  ["M7", 25.352, 196.071],
  ["M7", 14.552, 16.071],
  ["M7", 14.552, 46.071],
  ["M7", 14.552, 76.071],
  ["M7", 14.552, 106.071],
  ["M7", 14.552, 136.071],
  ["M7", 14.552, 166.071],
  ["M7", 14.552, 196.071],
  ["M7", 3.752, 16.071],
  ["M7", 3.752, 46.071],
  ["M7", 3.752, 76.071],
  ["M7", 3.752, 106.071],
  ["M7", 3.752, 136.071],
  ["M7", 3.752, 166.071],
  ["M7", 3.752, 196.071],
  ["M7", 138.768, 16.071],
  ["M7", 138.768, 46.071],
  ["M7", 138.768, 76.071],
  ["M7", 138.768, 106.071],
  ["M7", 138.768, 136.071],
  ["M7", 138.768, 166.071],
  ["M7", 138.768, 196.071],
  ["M7", 368.616, 16.071],
  ["M7", 368.616, 46.071],
  ["M7", 368.616, 76.071],
  ["M7", 368.616, 106.071],
  ["M7", 368.616, 136.071],
  ["M7", 368.616, 166.071],
  ["M7", 368.616, 196.071],
  ["M7", 893.904, 16.071],
  ["M7", 893.904, 46.071],
  ["M7", 893.904, 76.071],
  ["M7", 893.904, 106.071],
  ["M7", 893.904, 136.071],
  ["M7", 893.904, 166.071],
  ["M7", 893.904, 196.071],
  ["M7", 1123.752, 16.071],
  ["M7", 1123.752, 46.071],
  ["M7", 1123.752, 76.071],
  ["M7", 1123.752, 106.071],
  ["M7", 1123.752, 136.071],
  ["M7", 1123.752, 166.071],
  ["M7", 1123.752, 196.071],
  ["M7", 631.248, 16.071],
  ["M7", 631.248, 46.071],
  ["M7", 631.248, 76.071],
  ["M7", 631.248, 106.071],
  ["M7", 631.248, 136.071],
  ["M7", 631.248, 166.071],
  ["M7", 631.248, 196.071],
]
sources.VSS = [
  ["M7", 1223.480, 16.071],
  ["M7", 1223.480, 46.071],
  ["M7", 1223.480, 76.071],
  ["M7", 1223.480, 106.071],
  ["M7", 1223.480, 136.071],
  ["M7", 1223.480, 166.071],
  ["M7", 1223.480, 196.071],
  ["M7", 1212.680, 16.071],
  ["M7", 1212.680, 46.071],
  ["M7", 1212.680, 76.071],
  ["M7", 1212.680, 106.071],
  ["M7", 1212.680, 136.071],
  ["M7", 1212.680, 166.071],
  ["M7", 1212.680, 196.071],
  ["M7", 1201.880, 16.071],
  ["M7", 1201.880, 46.071],
  ["M7", 1201.880, 76.071],
  ["M7", 1201.880, 106.071],
  ["M7", 1201.880, 136.071],
  ["M7", 1201.880, 166.071],
  ["M7", 1201.880, 196.071],
  ["M7", 1191.080, 16.071],
  ["M7", 1191.080, 46.071],
  ["M7", 1191.080, 76.071],
  ["M7", 1191.080, 106.071],
  ["M7", 1191.080, 136.071],
  ["M7", 1191.080, 166.071],
  ["M7", 1191.080, 196.071],
  ["M7", 1180.280, 16.071],
  ["M7", 1180.280, 46.071],
  ["M7", 1180.280, 76.071],
  ["M7", 1180.280, 106.071],
  ["M7", 1180.280, 136.071],
  ["M7", 1180.280, 166.071],
  ["M7", 1180.280, 196.071],
  ["M7", 1169.480, 16.071],
  ["M7", 1169.480, 46.071],
  ["M7", 1169.480, 76.071],
  ["M7", 1169.480, 106.071],
  ["M7", 1169.480, 136.071],
  ["M7", 1169.480, 166.071],
  ["M7", 1169.480, 196.071],
  ["M7", 1158.680, 16.071],
  ["M7", 1158.680, 46.071],
  ["M7", 1158.680, 76.071],
  ["M7", 1158.680, 106.071],
  ["M7", 1158.680, 136.071],
  ["M7", 1158.680, 166.071],
  ["M7", 1158.680, 196.071],
  ["M7", 1147.880, 16.071],
  ["M7", 1147.880, 46.071],
  ["M7", 1147.880, 76.071],
  ["M7", 1147.880, 106.071],
  ["M7", 1147.880, 136.071],
  ["M7", 1147.880, 166.071],
  ["M7", 1147.880, 196.071],
  ["M7", 1137.080, 16.071],
  ["M7", 1137.080, 46.071],
  ["M7", 1137.080, 76.071],
  ["M7", 1137.080, 106.071],
  ["M7", 1137.080, 136.071],
  ["M7", 1137.080, 166.071],
  ["M7", 1137.080, 196.071],
  ["M7", 1126.280, 16.071],
  ["M7", 1126.280, 46.071],
  ["M7", 1126.280, 76.071],
  ["M7", 1126.280, 106.071],
  ["M7", 1126.280, 136.071],
  ["M7", 1126.280, 166.071],
  ["M7", 1126.280, 196.071],
  ["M7", 1115.480, 16.071],
  ["M7", 1115.480, 46.071],
  ["M7", 1115.480, 76.071],
  ["M7", 1115.480, 106.071],
  ["M7", 1115.480, 136.071],
  ["M7", 1115.480, 166.071],
  ["M7", 1115.480, 196.071],
  ["M7", 1104.680, 16.071],
  ["M7", 1104.680, 46.071],
  ["M7", 1104.680, 76.071],
  ["M7", 1104.680, 106.071],
  ["M7", 1104.680, 136.071],
  ["M7", 1104.680, 166.071],
  ["M7", 1104.680, 196.071],
  ["M7", 1093.880, 16.071],
  ["M7", 1093.880, 46.071],
  ["M7", 1093.880, 76.071],
  ["M7", 1093.880, 106.071],
  ["M7", 1093.880, 136.071],
  ["M7", 1093.880, 166.071],
  ["M7", 1093.880, 196.071],
  ["M7", 1083.080, 16.071],
  ["M7", 1083.080, 46.071],
  ["M7", 1083.080, 76.071],
  ["M7", 1083.080, 106.071],
  ["M7", 1083.080, 136.071],
  ["M7", 1083.080, 166.071],
  ["M7", 1083.080, 196.071],
  ["M7", 1072.280, 16.071],
  ["M7", 1072.280, 46.071],
  ["M7", 1072.280, 76.071],
  ["M7", 1072.280, 106.071],
  ["M7", 1072.280, 136.071],
  ["M7", 1072.280, 166.071],
  ["M7", 1072.280, 196.071],
  ["M7", 1061.480, 16.071],
  ["M7", 1061.480, 46.071],
  ["M7", 1061.480, 76.071],
  ["M7", 1061.480, 106.071],
  ["M7", 1061.480, 136.071],
  ["M7", 1061.480, 166.071],
  ["M7", 1061.480, 196.071],
  ["M7", 1050.680, 16.071],
  ["M7", 1050.680, 46.071],
  ["M7", 1050.680, 76.071],
  ["M7", 1050.680, 106.071],
  ["M7", 1050.680, 136.071],
  ["M7", 1050.680, 166.071],
  ["M7", 1050.680, 196.071],
  ["M7", 1039.880, 16.071],
  ["M7", 1039.880, 46.071],
  ["M7", 1039.880, 76.071],
  ["M7", 1039.880, 106.071],
  ["M7", 1039.880, 136.071],
  ["M7", 1039.880, 166.071],
  ["M7", 1039.880, 196.071],
  ["M7", 1029.080, 16.071],
  ["M7", 1029.080, 46.071],
  ["M7", 1029.080, 76.071],
  ["M7", 1029.080, 106.071],
  ["M7", 1029.080, 136.071],
  ["M7", 1029.080, 166.071],
  ["M7", 1029.080, 196.071],
  ["M7", 1018.280, 16.071],
  ["M7", 1018.280, 46.071],
  ["M7", 1018.280, 76.071],
  ["M7", 1018.280, 106.071],
  ["M7", 1018.280, 136.071],
  ["M7", 1018.280, 166.071],
  ["M7", 1018.280, 196.071],
  ["M7", 1007.480, 16.071],
  ["M7", 1007.480, 46.071],
  ["M7", 1007.480, 76.071],
  ["M7", 1007.480, 106.071],
  ["M7", 1007.480, 136.071],
  ["M7", 1007.480, 166.071],
  ["M7", 1007.480, 196.071],
  ["M7", 996.680, 16.071],
  ["M7", 996.680, 46.071],
  ["M7", 996.680, 76.071],
  ["M7", 996.680, 106.071],
  ["M7", 996.680, 136.071],
  ["M7", 996.680, 166.071],
  ["M7", 996.680, 196.071],
  ["M7", 985.880, 16.071],
  ["M7", 985.880, 46.071],
  ["M7", 985.880, 76.071],
  ["M7", 985.880, 106.071],
  ["M7", 985.880, 136.071],
  ["M7", 985.880, 166.071],
  ["M7", 985.880, 196.071],
  ["M7", 975.080, 16.071],
  ["M7", 975.080, 46.071],
  ["M7", 975.080, 76.071],
  ["M7", 975.080, 106.071],
  ["M7", 975.080, 136.071],
  ["M7", 975.080, 166.071],
  ["M7", 975.080, 196.071],
  ["M7", 964.280, 16.071],
  ["M7", 964.280, 46.071],
  ["M7", 964.280, 76.071],
  ["M7", 964.280, 106.071],
  ["M7", 964.280, 136.071],
  ["M7", 964.280, 166.071],
  ["M7", 964.280, 196.071],
  ["M7", 953.480, 16.071],
  ["M7", 953.480, 46.071],
  ["M7", 953.480, 76.071],
  ["M7", 953.480, 106.071],
  ["M7", 953.480, 136.071],
  ["M7", 953.480, 166.071],
  ["M7", 953.480, 196.071],
  ["M7", 942.680, 16.071],
  ["M7", 942.680, 46.071],
  ["M7", 942.680, 76.071],
  ["M7", 942.680, 106.071],
  ["M7", 942.680, 136.071],
  ["M7", 942.680, 166.071],
  ["M7", 942.680, 196.071],
  ["M7", 931.880, 16.071],
  ["M7", 931.880, 46.071],
  ["M7", 931.880, 76.071],
  ["M7", 931.880, 106.071],
  ["M7", 931.880, 136.071],
  ["M7", 931.880, 166.071],
  ["M7", 931.880, 196.071],
  ["M7", 921.080, 16.071],
  ["M7", 921.080, 46.071],
  ["M7", 921.080, 76.071],
  ["M7", 921.080, 106.071],
  ["M7", 921.080, 136.071],
  ["M7", 921.080, 166.071],
  ["M7", 921.080, 196.071],
  ["M7", 910.280, 16.071],
  ["M7", 910.280, 46.071],
  ["M7", 910.280, 76.071],
  ["M7", 910.280, 106.071],
  ["M7", 910.280, 136.071],
  ["M7", 910.280, 166.071],
  ["M7", 910.280, 196.071],
  ["M7", 899.480, 16.071],
  ["M7", 899.480, 46.071],
  ["M7", 899.480, 76.071],
  ["M7", 899.480, 106.071],
  ["M7", 899.480, 136.071],
  ["M7", 899.480, 166.071],
  ["M7", 899.480, 196.071],
  ["M7", 888.680, 16.071],
  ["M7", 888.680, 46.071],
  ["M7", 888.680, 76.071],
  ["M7", 888.680, 106.071],
  ["M7", 888.680, 136.071],
  ["M7", 888.680, 166.071],
  ["M7", 888.680, 196.071],
  ["M7", 877.880, 16.071],
  ["M7", 877.880, 46.071],
  ["M7", 877.880, 76.071],
  ["M7", 877.880, 106.071],
  ["M7", 877.880, 136.071],
  ["M7", 877.880, 166.071],
  ["M7", 877.880, 196.071],
  ["M7", 867.080, 16.071],
  ["M7", 867.080, 46.071],
  ["M7", 867.080, 76.071],
  ["M7", 867.080, 106.071],
  ["M7", 867.080, 136.071],
  ["M7", 867.080, 166.071],
  ["M7", 867.080, 196.071],
  ["M7", 856.280, 16.071],
  ["M7", 856.280, 46.071],
  ["M7", 856.280, 76.071],
  ["M7", 856.280, 106.071],
  ["M7", 856.280, 136.071],
  ["M7", 856.280, 166.071],
  ["M7", 856.280, 196.071],
  ["M7", 845.480, 16.071],
  ["M7", 845.480, 46.071],
  ["M7", 845.480, 76.071],
  ["M7", 845.480, 106.071],
  ["M7", 845.480, 136.071],
  ["M7", 845.480, 166.071],
  ["M7", 845.480, 196.071],
  ["M7", 834.680, 16.071],
  ["M7", 834.680, 46.071],
  ["M7", 834.680, 76.071],
  ["M7", 834.680, 106.071],
  ["M7", 834.680, 136.071],
  ["M7", 834.680, 166.071],
  ["M7", 834.680, 196.071],
  ["M7", 823.880, 16.071],
  ["M7", 823.880, 46.071],
  ["M7", 823.880, 76.071],
  ["M7", 823.880, 106.071],
  ["M7", 823.880, 136.071],
  ["M7", 823.880, 166.071],
  ["M7", 823.880, 196.071],
  ["M7", 813.080, 16.071],
  ["M7", 813.080, 46.071],
  ["M7", 813.080, 76.071],
  ["M7", 813.080, 106.071],
  ["M7", 813.080, 136.071],
  ["M7", 813.080, 166.071],
  ["M7", 813.080, 196.071],
  ["M7", 802.280, 16.071],
  ["M7", 802.280, 46.071],
  ["M7", 802.280, 76.071],
  ["M7", 802.280, 106.071],
  ["M7", 802.280, 136.071],
  ["M7", 802.280, 166.071],
  ["M7", 802.280, 196.071],
  ["M7", 791.480, 16.071],
  ["M7", 791.480, 46.071],
  ["M7", 791.480, 76.071],
  ["M7", 791.480, 106.071],
  ["M7", 791.480, 136.071],
  ["M7", 791.480, 166.071],
  ["M7", 791.480, 196.071],
  ["M7", 780.680, 16.071],
  ["M7", 780.680, 46.071],
  ["M7", 780.680, 76.071],
  ["M7", 780.680, 106.071],
  ["M7", 780.680, 136.071],
  ["M7", 780.680, 166.071],
  ["M7", 780.680, 196.071],
  ["M7", 769.880, 16.071],
  ["M7", 769.880, 46.071],
  ["M7", 769.880, 76.071],
  ["M7", 769.880, 106.071],
  ["M7", 769.880, 136.071],
  ["M7", 769.880, 166.071],
  ["M7", 769.880, 196.071],
  ["M7", 759.080, 16.071],
  ["M7", 759.080, 46.071],
  ["M7", 759.080, 76.071],
  ["M7", 759.080, 106.071],
  ["M7", 759.080, 136.071],
  ["M7", 759.080, 166.071],
  ["M7", 759.080, 196.071],
  ["M7", 748.280, 16.071],
  ["M7", 748.280, 46.071],
  ["M7", 748.280, 76.071],
  ["M7", 748.280, 106.071],
  ["M7", 748.280, 136.071],
  ["M7", 748.280, 166.071],
  ["M7", 748.280, 196.071],
  ["M7", 737.480, 16.071],
  ["M7", 737.480, 46.071],
  ["M7", 737.480, 76.071],
  ["M7", 737.480, 106.071],
  ["M7", 737.480, 136.071],
  ["M7", 737.480, 166.071],
  ["M7", 737.480, 196.071],
  ["M7", 726.680, 16.071],
  ["M7", 726.680, 46.071],
  ["M7", 726.680, 76.071],
  ["M7", 726.680, 106.071],
  ["M7", 726.680, 136.071],
  ["M7", 726.680, 166.071],
  ["M7", 726.680, 196.071],
  ["M7", 715.880, 16.071],
  ["M7", 715.880, 46.071],
  ["M7", 715.880, 76.071],
  ["M7", 715.880, 106.071],
  ["M7", 715.880, 136.071],
  ["M7", 715.880, 166.071],
  ["M7", 715.880, 196.071],
  ["M7", 705.080, 16.071],
  ["M7", 705.080, 46.071],
  ["M7", 705.080, 76.071],
  ["M7", 705.080, 106.071],
  ["M7", 705.080, 136.071],
  ["M7", 705.080, 166.071],
  ["M7", 705.080, 196.071],
  ["M7", 694.280, 16.071],
  ["M7", 694.280, 46.071],
  ["M7", 694.280, 76.071],
  ["M7", 694.280, 106.071],
  ["M7", 694.280, 136.071],
  ["M7", 694.280, 166.071],
  ["M7", 694.280, 196.071],
  ["M7", 683.480, 16.071],
  ["M7", 683.480, 46.071],
  ["M7", 683.480, 76.071],
  ["M7", 683.480, 106.071],
  ["M7", 683.480, 136.071],
  ["M7", 683.480, 166.071],
  ["M7", 683.480, 196.071],
  ["M7", 672.680, 16.071],
  ["M7", 672.680, 46.071],
  ["M7", 672.680, 76.071],
  ["M7", 672.680, 106.071],
  ["M7", 672.680, 136.071],
  ["M7", 672.680, 166.071],
  ["M7", 672.680, 196.071],
  ["M7", 661.880, 16.071],
  ["M7", 661.880, 46.071],
  ["M7", 661.880, 76.071],
  ["M7", 661.880, 106.071],
  ["M7", 661.880, 136.071],
  ["M7", 661.880, 166.071],
  ["M7", 661.880, 196.071],
  ["M7", 651.080, 16.071],
  ["M7", 651.080, 46.071],
  ["M7", 651.080, 76.071],
  ["M7", 651.080, 106.071],
  ["M7", 651.080, 136.071],
  ["M7", 651.080, 166.071],
  ["M7", 651.080, 196.071],
  ["M7", 640.280, 16.071],
  ["M7", 640.280, 46.071],
  ["M7", 640.280, 76.071],
  ["M7", 640.280, 106.071],
  ["M7", 640.280, 136.071],
  ["M7", 640.280, 166.071],
  ["M7", 640.280, 196.071],
  ["M7", 629.480, 16.071],
  ["M7", 629.480, 46.071],
  ["M7", 629.480, 76.071],
  ["M7", 629.480, 106.071],
  ["M7", 629.480, 136.071],
  ["M7", 629.480, 166.071],
  ["M7", 629.480, 196.071],
  ["M7", 618.680, 16.071],
  ["M7", 618.680, 46.071],
  ["M7", 618.680, 76.071],
  ["M7", 618.680, 106.071],
  ["M7", 618.680, 136.071],
  ["M7", 618.680, 166.071],
  ["M7", 618.680, 196.071],
  ["M7", 607.880, 16.071],
  ["M7", 607.880, 46.071],
  ["M7", 607.880, 76.071],
  ["M7", 607.880, 106.071],
  ["M7", 607.880, 136.071],
  ["M7", 607.880, 166.071],
  ["M7", 607.880, 196.071],
  ["M7", 597.080, 16.071],
  ["M7", 597.080, 46.071],
  ["M7", 597.080, 76.071],
  ["M7", 597.080, 106.071],
  ["M7", 597.080, 136.071],
  ["M7", 597.080, 166.071],
  ["M7", 597.080, 196.071],
  ["M7", 586.280, 16.071],
  ["M7", 586.280, 46.071],
  ["M7", 586.280, 76.071],
  ["M7", 586.280, 106.071],
  ["M7", 586.280, 136.071],
  ["M7", 586.280, 166.071],
  ["M7", 586.280, 196.071],
  ["M7", 575.480, 16.071],
  ["M7", 575.480, 46.071],
  ["M7", 575.480, 76.071],
  ["M7", 575.480, 106.071],
  ["M7", 575.480, 136.071],
  ["M7", 575.480, 166.071],
  ["M7", 575.480, 196.071],
  ["M7", 564.680, 16.071],
  ["M7", 564.680, 46.071],
  ["M7", 564.680, 76.071],
  ["M7", 564.680, 106.071],
  ["M7", 564.680, 136.071],
  ["M7", 564.680, 166.071],
  ["M7", 564.680, 196.071],
  ["M7", 553.880, 16.071],
  ["M7", 553.880, 46.071],
  ["M7", 553.880, 76.071],
  ["M7", 553.880, 106.071],
  ["M7", 553.880, 136.071],
  ["M7", 553.880, 166.071],
  ["M7", 553.880, 196.071],
  ["M7", 543.080, 16.071],
  ["M7", 543.080, 46.071],
  ["M7", 543.080, 76.071],
  ["M7", 543.080, 106.071],
  ["M7", 543.080, 136.071],
  ["M7", 543.080, 166.071],
  ["M7", 543.080, 196.071],
  ["M7", 532.280, 16.071],
  ["M7", 532.280, 46.071],
  ["M7", 532.280, 76.071],
  ["M7", 532.280, 106.071],
  ["M7", 532.280, 136.071],
  ["M7", 532.280, 166.071],
  ["M7", 532.280, 196.071],
  ["M7", 521.480, 16.071],
  ["M7", 521.480, 46.071],
  ["M7", 521.480, 76.071],
  ["M7", 521.480, 106.071],
  ["M7", 521.480, 136.071],
  ["M7", 521.480, 166.071],
  ["M7", 521.480, 196.071],
  ["M7", 510.680, 16.071],
  ["M7", 510.680, 46.071],
  ["M7", 510.680, 76.071],
  ["M7", 510.680, 106.071],
  ["M7", 510.680, 136.071],
  ["M7", 510.680, 166.071],
  ["M7", 510.680, 196.071],
  ["M7", 499.880, 16.071],
  ["M7", 499.880, 46.071],
  ["M7", 499.880, 76.071],
  ["M7", 499.880, 106.071],
  ["M7", 499.880, 136.071],
  ["M7", 499.880, 166.071],
  ["M7", 499.880, 196.071],
  ["M7", 489.080, 16.071],
  ["M7", 489.080, 46.071],
  ["M7", 489.080, 76.071],
  ["M7", 489.080, 106.071],
  ["M7", 489.080, 136.071],
  ["M7", 489.080, 166.071],
  ["M7", 489.080, 196.071],
  ["M7", 478.280, 16.071],
  ["M7", 478.280, 46.071],
  ["M7", 478.280, 76.071],
  ["M7", 478.280, 106.071],
  ["M7", 478.280, 136.071],
  ["M7", 478.280, 166.071],
  ["M7", 478.280, 196.071],
  ["M7", 467.480, 16.071],
  ["M7", 467.480, 46.071],
  ["M7", 467.480, 76.071],
  ["M7", 467.480, 106.071],
  ["M7", 467.480, 136.071],
  ["M7", 467.480, 166.071],
  ["M7", 467.480, 196.071],
  ["M7", 456.680, 16.071],
  ["M7", 456.680, 46.071],
  ["M7", 456.680, 76.071],
  ["M7", 456.680, 106.071],
  ["M7", 456.680, 136.071],
  ["M7", 456.680, 166.071],
  ["M7", 456.680, 196.071],
  ["M7", 445.880, 16.071],
  ["M7", 445.880, 46.071],
  ["M7", 445.880, 76.071],
  ["M7", 445.880, 106.071],
  ["M7", 445.880, 136.071],
  ["M7", 445.880, 166.071],
  ["M7", 445.880, 196.071],
  ["M7", 435.080, 16.071],
  ["M7", 435.080, 46.071],
  ["M7", 435.080, 76.071],
  ["M7", 435.080, 106.071],
  ["M7", 435.080, 136.071],
  ["M7", 435.080, 166.071],
  ["M7", 435.080, 196.071],
  ["M7", 424.280, 16.071],
  ["M7", 424.280, 46.071],
  ["M7", 424.280, 76.071],
  ["M7", 424.280, 106.071],
  ["M7", 424.280, 136.071],
  ["M7", 424.280, 166.071],
  ["M7", 424.280, 196.071],
  ["M7", 413.480, 16.071],
  ["M7", 413.480, 46.071],
  ["M7", 413.480, 76.071],
  ["M7", 413.480, 106.071],
  ["M7", 413.480, 136.071],
  ["M7", 413.480, 166.071],
  ["M7", 413.480, 196.071],
  ["M7", 402.680, 16.071],
  ["M7", 402.680, 46.071],
  ["M7", 402.680, 76.071],
  ["M7", 402.680, 106.071],
  ["M7", 402.680, 136.071],
  ["M7", 402.680, 166.071],
  ["M7", 402.680, 196.071],
  ["M7", 391.880, 16.071],
  ["M7", 391.880, 46.071],
  ["M7", 391.880, 76.071],
  ["M7", 391.880, 106.071],
  ["M7", 391.880, 136.071],
  ["M7", 391.880, 166.071],
  ["M7", 391.880, 196.071],
  ["M7", 381.080, 16.071],
  ["M7", 381.080, 46.071],
  ["M7", 381.080, 76.071],
  ["M7", 381.080, 106.071],
  ["M7", 381.080, 136.071],
  ["M7", 381.080, 166.071],
  ["M7", 381.080, 196.071],
  ["M7", 370.280, 16.071],
  ["M7", 370.280, 46.071],
  ["M7", 370.280, 76.071],
  ["M7", 370.280, 106.071],
  ["M7", 370.280, 136.071],
  ["M7", 370.280, 166.071],
  ["M7", 370.280, 196.071],
  ["M7", 359.480, 16.071],
  ["M7", 359.480, 46.071],
  ["M7", 359.480, 76.071],
  ["M7", 359.480, 106.071],
  ["M7", 359.480, 136.071],
  ["M7", 359.480, 166.071],
  ["M7", 359.480, 196.071],
  ["M7", 348.680, 16.071],
  ["M7", 348.680, 46.071],
  ["M7", 348.680, 76.071],
  ["M7", 348.680, 106.071],
  ["M7", 348.680, 136.071],
  ["M7", 348.680, 166.071],
  ["M7", 348.680, 196.071],
  ["M7", 337.880, 16.071],
  ["M7", 337.880, 46.071],
  ["M7", 337.880, 76.071],
  ["M7", 337.880, 106.071],
  ["M7", 337.880, 136.071],
  ["M7", 337.880, 166.071],
  ["M7", 337.880, 196.071],
  ["M7", 327.080, 16.071],
  ["M7", 327.080, 46.071],
  ["M7", 327.080, 76.071],
  ["M7", 327.080, 106.071],
  ["M7", 327.080, 136.071],
  ["M7", 327.080, 166.071],
  ["M7", 327.080, 196.071],
  ["M7", 316.280, 16.071],
  ["M7", 316.280, 46.071],
  ["M7", 316.280, 76.071],
  ["M7", 316.280, 106.071],
  ["M7", 316.280, 136.071],
  ["M7", 316.280, 166.071],
  ["M7", 316.280, 196.071],
  ["M7", 305.480, 16.071],
  ["M7", 305.480, 46.071],
  ["M7", 305.480, 76.071],
  ["M7", 305.480, 106.071],
  ["M7", 305.480, 136.071],
  ["M7", 305.480, 166.071],
  ["M7", 305.480, 196.071],
  ["M7", 294.680, 16.071],
  ["M7", 294.680, 46.071],
  ["M7", 294.680, 76.071],
  ["M7", 294.680, 106.071],
  ["M7", 294.680, 136.071],
  ["M7", 294.680, 166.071],
  ["M7", 294.680, 196.071],
  ["M7", 283.880, 16.071],
  ["M7", 283.880, 46.071],
  ["M7", 283.880, 76.071],
  ["M7", 283.880, 106.071],
  ["M7", 283.880, 136.071],
  ["M7", 283.880, 166.071],
  ["M7", 283.880, 196.071],
  ["M7", 273.080, 16.071],
  ["M7", 273.080, 46.071],
  ["M7", 273.080, 76.071],
  ["M7", 273.080, 106.071],
  ["M7", 273.080, 136.071],
  ["M7", 273.080, 166.071],
  ["M7", 273.080, 196.071],
  ["M7", 262.280, 16.071],
  ["M7", 262.280, 46.071],
  ["M7", 262.280, 76.071],
  ["M7", 262.280, 106.071],
  ["M7", 262.280, 136.071],
  ["M7", 262.280, 166.071],
  ["M7", 262.280, 196.071],
  ["M7", 251.480, 16.071],
  ["M7", 251.480, 46.071],
  ["M7", 251.480, 76.071],
  ["M7", 251.480, 106.071],
  ["M7", 251.480, 136.071],
  ["M7", 251.480, 166.071],
  ["M7", 251.480, 196.071],
  ["M7", 240.680, 16.071],
  ["M7", 240.680, 46.071],
  ["M7", 240.680, 76.071],
  ["M7", 240.680, 106.071],
  ["M7", 240.680, 136.071],
  ["M7", 240.680, 166.071],
  ["M7", 240.680, 196.071],
  ["M7", 229.880, 16.071],
  ["M7", 229.880, 46.071],
  ["M7", 229.880, 76.071],
  ["M7", 229.880, 106.071],
  ["M7", 229.880, 136.071],
  ["M7", 229.880, 166.071],
  ["M7", 229.880, 196.071],
  ["M7", 219.080, 16.071],
  ["M7", 219.080, 46.071],
  ["M7", 219.080, 76.071],
  ["M7", 219.080, 106.071],
  ["M7", 219.080, 136.071],
  ["M7", 219.080, 166.071],
  ["M7", 219.080, 196.071],
  ["M7", 208.280, 16.071],
  ["M7", 208.280, 46.071],
  ["M7", 208.280, 76.071],
  ["M7", 208.280, 106.071],
  ["M7", 208.280, 136.071],
  ["M7", 208.280, 166.071],
  ["M7", 208.280, 196.071],
  ["M7", 197.480, 16.071],
  ["M7", 197.480, 46.071],
  ["M7", 197.480, 76.071],
  ["M7", 197.480, 106.071],
  ["M7", 197.480, 136.071],
  ["M7", 197.480, 166.071],
  ["M7", 197.480, 196.071],
  ["M7", 186.680, 16.071],
  ["M7", 186.680, 46.071],
  ["M7", 186.680, 76.071],
  ["M7", 186.680, 106.071],
  ["M7", 186.680, 136.071],
  ["M7", 186.680, 166.071],
  ["M7", 186.680, 196.071],
  ["M7", 175.880, 16.071],
  ["M7", 175.880, 46.071],
  ["M7", 175.880, 76.071],
  ["M7", 175.880, 106.071],
  ["M7", 175.880, 136.071],
  ["M7", 175.880, 166.071],
  ["M7", 175.880, 196.071],
  ["M7", 165.080, 16.071],
  ["M7", 165.080, 46.071],
  ["M7", 165.080, 76.071],
  ["M7", 165.080, 106.071],
  ["M7", 165.080, 136.071],
  ["M7", 165.080, 166.071],
  ["M7", 165.080, 196.071],
  ["M7", 154.280, 16.071],
  ["M7", 154.280, 46.071],
  ["M7", 154.280, 76.071],
  ["M7", 154.280, 106.071],
  ["M7", 154.280, 136.071],
  ["M7", 154.280, 166.071],
  ["M7", 154.280, 196.071],
  ["M7", 143.480, 16.071],
  ["M7", 143.480, 46.071],
  ["M7", 143.480, 76.071],
  ["M7", 143.480, 106.071],
  ["M7", 143.480, 136.071],
  ["M7", 143.480, 166.071],
  ["M7", 143.480, 196.071],
  ["M7", 132.680, 16.071],
  ["M7", 132.680, 46.071],
  ["M7", 132.680, 76.071],
  ["M7", 132.680, 106.071],
  ["M7", 132.680, 136.071],
  ["M7", 132.680, 166.071],
  ["M7", 132.680, 196.071],
  ["M7", 121.880, 16.071],
  ["M7", 121.880, 46.071],
  ["M7", 121.880, 76.071],
  ["M7", 121.880, 106.071],
  ["M7", 121.880, 136.071],
  ["M7", 121.880, 166.071],
  ["M7", 121.880, 196.071],
  ["M7", 111.080, 16.071],
  ["M7", 111.080, 46.071],
  ["M7", 111.080, 76.071],
  ["M7", 111.080, 106.071],
  ["M7", 111.080, 136.071],
  ["M7", 111.080, 166.071],
  ["M7", 111.080, 196.071],
  ["M7", 100.280, 16.071],
  ["M7", 100.280, 46.071],
  ["M7", 100.280, 76.071],
  ["M7", 100.280, 106.071],
  ["M7", 100.280, 136.071],
  ["M7", 100.280, 166.071],
  ["M7", 100.280, 196.071],
  ["M7", 89.480, 16.071],
  ["M7", 89.480, 46.071],
  ["M7", 89.480, 76.071],
  ["M7", 89.480, 106.071],
  ["M7", 89.480, 136.071],
  ["M7", 89.480, 166.071],
  ["M7", 89.480, 196.071],
  ["M7", 78.680, 16.071],
  ["M7", 78.680, 46.071],
  ["M7", 78.680, 76.071],
  ["M7", 78.680, 106.071],
  ["M7", 78.680, 136.071],
  ["M7", 78.680, 166.071],
  ["M7", 78.680, 196.071],
  ["M7", 67.880, 16.071],
  ["M7", 67.880, 46.071],
  ["M7", 67.880, 76.071],
  ["M7", 67.880, 106.071],
  ["M7", 67.880, 136.071],
  ["M7", 67.880, 166.071],
  ["M7", 67.880, 196.071],
  ["M7", 57.080, 16.071],
  ["M7", 57.080, 46.071],
  ["M7", 57.080, 76.071],
  ["M7", 57.080, 106.071],
  ["M7", 57.080, 136.071],
  ["M7", 57.080, 166.071],
  ["M7", 57.080, 196.071],
  ["M7", 46.280, 16.071],
  ["M7", 46.280, 46.071],
  ["M7", 46.280, 76.071],
  ["M7", 46.280, 106.071],
  ["M7", 46.280, 136.071],
  ["M7", 46.280, 166.071],
  ["M7", 46.280, 196.071],
  ["M7", 35.480, 16.071],
  ["M7", 35.480, 46.071],
  ["M7", 35.480, 76.071],
  ["M7", 35.480, 106.071],
  ["M7", 35.480, 136.071],
  ["M7", 35.480, 166.071],
  ["M7", 35.480, 196.071],
  ["M7", 24.680, 16.071],
  ["M7", 24.680, 46.071],
  ["M7", 24.680, 76.071],
  ["M7", 24.680, 106.071],
  ["M7", 24.680, 136.071],
  ["M7", 24.680, 166.071],
  ["M7", 24.680, 196.071],
  ["M7", 13.880, 16.071],
  ["M7", 13.880, 46.071],
  ["M7", 13.880, 76.071],
  ["M7", 13.880, 106.071],
  ["M7", 13.880, 136.071],
  ["M7", 13.880, 166.071],
  ["M7", 13.880, 196.071],
  ["M7", 3.080, 16.071],
  ["M7", 3.080, 46.071],
  ["M7", 3.080, 76.071],
  ["M7", 3.080, 106.071],
  ["M7", 3.080, 136.071],
  ["M7", 3.080, 166.071],
  ["M7", 3.080, 196.071],
  ["M7", 139.440, 16.071],
  ["M7", 139.440, 46.071],
  ["M7", 139.440, 76.071],
  ["M7", 139.440, 106.071],
  ["M7", 139.440, 136.071],
  ["M7", 139.440, 166.071],
  ["M7", 139.440, 196.071],
  ["M7", 369.288, 16.071],
  ["M7", 369.288, 46.071],
  ["M7", 369.288, 76.071],
  ["M7", 369.288, 106.071],
  ["M7", 369.288, 136.071],
  ["M7", 369.288, 166.071],
  ["M7", 369.288, 196.071],
  ["M7", 894.576, 16.071],
  ["M7", 894.576, 46.071],
  ["M7", 894.576, 76.071],
  ["M7", 894.576, 106.071],
  ["M7", 894.576, 136.071],
  ["M7", 894.576, 166.071],
  ["M7", 894.576, 196.071],
  ["M7", 1124.424, 16.071],
  ["M7", 1124.424, 46.071],
  ["M7", 1124.424, 76.071],
  ["M7", 1124.424, 106.071],
  ["M7", 1124.424, 136.071],
  ["M7", 1124.424, 166.071],
  ["M7", 1124.424, 196.071],
  ["M7", 631.920, 16.071],
  ["M7", 631.920, 46.071],
  ["M7", 631.920, 76.071],
  ["M7", 631.920, 106.071],
  ["M7", 631.920, 136.071],
  ["M7", 631.920, 166.071],
  ["M7", 631.920, 196.071],
]
