# Bauru-AQE power sources

[power]
sources.VDD = [["M9", 24.160, 24.160], ["M9", 24.160, 32.160], ["M9", 32.160, 24.160], ["M9", 32.160, 32.160], ["M9", 72.160, 24.160], ["M9", 72.160, 32.160], ["M9", 80.160, 24.160], ["M9", 80.160, 32.160], ["M9", 120.160, 24.160], ["M9", 120.160, 32.160], ["M9", 128.160, 24.160], ["M9", 128.160, 32.160], ["M9", 168.160, 24.160], ["M9", 168.160, 32.160], ["M9", 176.160, 24.160], ["M9", 176.160, 32.160], ["M9", 224.160, 24.160], ["M9", 224.160, 32.160], ["M9", 232.160, 24.160], ["M9", 232.160, 32.160], ["M9", 24.160, 72.160], ["M9", 24.160, 80.160], ["M9", 32.160, 72.160], ["M9", 32.160, 80.160], ["M9", 72.160, 72.160], ["M9", 72.160, 80.160], ["M9", 80.160, 72.160], ["M9", 80.160, 80.160], ["M9", 120.160, 72.160], ["M9", 120.160, 80.160], ["M9", 128.160, 72.160], ["M9", 128.160, 80.160], ["M9", 168.160, 72.160], ["M9", 168.160, 80.160], ["M9", 176.160, 72.160], ["M9", 176.160, 80.160], ["M9", 224.160, 72.160], ["M9", 224.160, 80.160], ["M9", 232.160, 72.160], ["M9", 232.160, 80.160], ["M9", 24.160, 120.160], ["M9", 24.160, 128.160], ["M9", 32.160, 120.160], ["M9", 32.160, 128.160], ["M9", 72.160, 120.160], ["M9", 72.160, 128.160], ["M9", 80.160, 120.160], ["M9", 80.160, 128.160], ["M9", 24.160, 168.160], ["M9", 24.160, 176.160], ["M9", 32.160, 168.160], ["M9", 32.160, 176.160], ["M9", 72.160, 168.160], ["M9", 72.160, 176.160], ["M9", 80.160, 168.160], ["M9", 80.160, 176.160], ["M9", 24.160, 224.160], ["M9", 24.160, 232.160], ["M9", 32.160, 224.160], ["M9", 32.160, 232.160], ["M9", 72.160, 224.160], ["M9", 72.160, 232.160], ["M9", 80.160, 224.160], ["M9", 80.160, 232.160]]
sources.VSS = [["M9", 44.160, 44.160], ["M9", 44.160, 52.160], ["M9", 52.160, 44.160], ["M9", 52.160, 52.160], ["M9", 92.160, 44.160], ["M9", 92.160, 52.160], ["M9", 100.160, 44.160], ["M9", 100.160, 52.160], ["M9", 148.160, 44.160], ["M9", 148.160, 52.160], ["M9", 156.160, 44.160], ["M9", 156.160, 52.160], ["M9", 196.160, 44.160], ["M9", 196.160, 52.160], ["M9", 204.160, 44.160], ["M9", 204.160, 52.160], ["M9", 44.160, 92.160], ["M9", 44.160, 100.160], ["M9", 52.160, 92.160], ["M9", 52.160, 100.160], ["M9", 92.160, 92.160], ["M9", 92.160, 100.160], ["M9", 100.160, 92.160], ["M9", 100.160, 100.160], ["M9", 148.160, 92.160], ["M9", 148.160, 100.160], ["M9", 156.160, 92.160], ["M9", 156.160, 100.160], ["M9", 196.160, 92.160], ["M9", 196.160, 100.160], ["M9", 204.160, 92.160], ["M9", 204.160, 100.160], ["M9", 44.160, 148.160], ["M9", 44.160, 156.160], ["M9", 52.160, 148.160], ["M9", 52.160, 156.160], ["M9", 92.160, 148.160], ["M9", 92.160, 156.160], ["M9", 100.160, 148.160], ["M9", 100.160, 156.160], ["M9", 44.160, 196.160], ["M9", 44.160, 204.160], ["M9", 52.160, 196.160], ["M9", 52.160, 204.160], ["M9", 92.160, 196.160], ["M9", 92.160, 204.160], ["M9", 100.160, 196.160], ["M9", 100.160, 204.160]]
