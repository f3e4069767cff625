ECO revision key_wb_skip, reference model: the bit and the skip rule, and two trace stimuli with their generator (python3 model/make_cases.py writes tests/cases/*.stim).
Applied with patch -p1 to a copy of the sources by 'make eco-src' (eco/eco.mk).

--- a/model/lahore_iommu_model.py
+++ b/model/lahore_iommu_model.py
@@ -263,6 +263,7 @@
         self.prdata = 0
         self.control_translate = 0
         self.control_key_check = 0
+        self.control_key_wb_skip = 0
         self.key_base_staging = 0
         self.command_address = 0
         self.ctx_data = 0
@@ -305,7 +306,7 @@
 
         read_value = 0
         if paddr == 0x000:
-            read_value = self.control_key_check << 1 | self.control_translate
+            read_value = self.control_key_wb_skip << 2 | self.control_key_check << 1 | self.control_translate
         elif paddr == 0x004:
             read_value = self.log_overflow << 3 | self.log_valid << 2 | (1 if command_busy else 0) << 1 | core_ready
         elif paddr == 0x008:
@@ -335,11 +336,13 @@
                 self.set(prdata=read_value if read_access else 0)
 
         if not rst_n:
-            self.set(control_translate=0, control_key_check=0, key_base_staging=0, command_address=0)
+            self.set(control_translate=0, control_key_check=0, control_key_wb_skip=0, key_base_staging=0,
+                     command_address=0)
         elif write_access:
             if paddr == 0x000:
-                control = merged(self.control_key_check << 1 | self.control_translate, 0, 2)
-                self.set(control_translate=control & 1, control_key_check=control >> 1)
+                control = merged(self.control_key_wb_skip << 2 | self.control_key_check << 1 | self.control_translate, 0, 3)
+                self.set(control_translate=control & 1, control_key_check=control >> 1 & 1,
+                         control_key_wb_skip=control >> 2)
             if paddr == 0x008:
                 low = merged(self.key_base_staging & 0xFFFFFFFF, 3, 29)
                 self.set(key_base_staging=(self.key_base_staging & ~0xFFFFFFF8) | low << 3)
@@ -418,6 +421,7 @@
     def __init__(self):
         self.translate_sync = Sync()
         self.key_check_sync = Sync()
+        self.key_wb_skip_sync = Sync()
         self.key_rx = HandshakeRx(2)
         self.command_rx = HandshakeRx(2)
         self.apb_ready_sync = Sync()
@@ -457,6 +461,8 @@
         self.translate_sync.step(rst_n, apb.control_translate)
         self.key_check_sync.begin()
         self.key_check_sync.step(rst_n, apb.control_key_check)
+        self.key_wb_skip_sync.begin()
+        self.key_wb_skip_sync.step(rst_n, apb.control_key_wb_skip)
         self.key_rx.begin()
         self.key_rx.step(rst_n, apb.key_tx.req, apb.key_tx.data, 1)
         self.command_rx.begin()
@@ -497,7 +503,8 @@
 
     def commit(self):
         Unit.commit(self)
-        for unit in (self.translate_sync, self.key_check_sync, self.key_rx, self.command_rx, self.apb_ready_sync, self.fault_tx):
+        for unit in (self.translate_sync, self.key_check_sync, self.key_wb_skip_sync, self.key_rx, self.command_rx,
+                     self.apb_ready_sync, self.fault_tx):
             unit.commit()
 
 
@@ -990,8 +997,17 @@
             self.set(kc_request=op_request, kc_park_key_only=park_key_only, kc_protection=op_protection, kc_fault=fault)
         if op_request_or_replay or self.kr_notice:
             self.set(kc_frame=op_frame)
+        # kc_key also holds the key that a request or replay was checked against
         if self.kr_notice:
             self.set(kc_key=self.kr_key)
+        elif op_request_or_replay:
+            self.set(kc_key=key)
+
+    # write-back decision at ob: with key_wb_skip set, a translated read whose key already holds reference, or a
+    # write whose key holds reference and change, queues no write-back
+    def write_back(self, key_wb_skip):
+        bits_held = field(self.kc_key, 1, 1) and (not field(self.kc_request, 92, 1) or field(self.kc_key, 0, 1))
+        return 1 if self.kc_out and not (key_wb_skip and bits_held) else 0
 
     def commit(self):
         Unit.commit(self)
@@ -2573,8 +2589,8 @@
                      self.walk_cache.clearing)
         self.walk_cache.step(rst_n, cache_request, command.inval_valid)
         self.axi.step(rst_n, regs.key_base, requests, write, inputs)
-        self.key_wb.step(rst_n, regs.key_base, key_cache.kc_out, key_cache.kc_frame, field(key_cache.kc_request, 92, 1),
-                         write_take)
+        self.key_wb.step(rst_n, regs.key_base, key_cache.write_back(regs.key_wb_skip_sync.out), key_cache.kc_frame,
+                         field(key_cache.kc_request, 92, 1), write_take)
 
         for unit in self.core_units:
             unit.commit()
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -755,6 +755,136 @@
     case.write(cycle + 120)
 
 
+def key_wb_skip():
+    case = Case("key_wb_skip", "key_wb_skip set: reads and writes against keys with and without reference and change")
+    start = case.setup(control=7)
+    frames = [0x17000 + number for number in range(5)]
+    for number, frame in enumerate(frames):
+        case.map_page(0x170000 + 0x1000 * number, frame)
+    case.key(frames[0], access=2, reference=1)
+    case.key(frames[1], access=2)
+    case.key(frames[2], access=2, reference=1)
+    case.key(frames[3], access=2, reference=1, change=1)
+    case.key(frames[4], access=5, fetch=1, reference=1)
+    cycle = start
+
+    # a read of a frame whose fetched key holds reference, then hits on its cached key
+    case.add(f"req {cycle} {request(0x170000, tag=0x00):032x}")
+    for number in range(4):
+        case.add(f"req {cycle + 40 + number} {request(0x170000 + 8 * number, tag=0x01 + number):032x}")
+    cycle += 80
+
+    # reads of a frame without reference: the first ones set it, later ones skip
+    case.add(f"req {cycle} {request(0x171000, tag=0x10):032x}")
+    for number in range(4):
+        case.add(f"req {cycle + 40 + 4 * number} {request(0x171000 + 8 * number, tag=0x11 + number):032x}")
+    cycle += 100
+
+    # writes of a frame with reference only, then a read; and writes of a frame with both bits
+    case.add(f"req {cycle} {request(0x172000, tag=0x20, write=1):032x}")
+    case.add(f"req {cycle + 40} {request(0x172000, tag=0x21, write=1):032x}")
+    case.add(f"req {cycle + 41} {request(0x172000, tag=0x22, write=1):032x}")
+    case.add(f"req {cycle + 42} {request(0x172000, tag=0x23):032x}")
+    case.add(f"req {cycle + 60} {request(0x173000, tag=0x24, write=1):032x}")
+    case.add(f"req {cycle + 100} {request(0x173000, tag=0x25, write=1):032x}")
+    case.add(f"req {cycle + 101} {request(0x173000, tag=0x26):032x}")
+    cycle += 140
+
+    # a notice clears change of a cached frame, and writes follow it at once and later
+    case.add(f"kcn {cycle} {frames[3]:x} {2 << 3 | 1 << 1:x}")
+    for number in range(6):
+        case.add(f"req {cycle + number} {request(0x173000 + 8 * number, tag=0x30 + number, write=1):032x}")
+    case.add(f"req {cycle + 40} {request(0x173000, tag=0x36, write=1):032x}")
+    cycle += 80
+
+    # a notice clears reference of a fetch-protected frame, refused reads follow it, then allowed reads
+    case.add(f"req {cycle} {request(0x174000, tag=0x40, access_key=5):032x}")
+    case.add(f"req {cycle + 40} {request(0x174000, tag=0x41, access_key=5):032x}")
+    cycle += 80
+    for round_number in range(4):
+        case.add(f"kcn {cycle} {frames[4]:x} {5 << 3 | 1 << 2:x}")
+        for number in range(3):
+            case.add(f"req {cycle + round_number + number} {request(0x174000, tag=0x50 + 8 * round_number + number, access_key=3):032x}")
+        case.add(f"req {cycle + round_number + 3} {request(0x174000, tag=0x53 + 8 * round_number, access_key=5):032x}")
+        case.add(f"req {cycle + 30} {request(0x174000, tag=0x54 + 8 * round_number, access_key=5):032x}")
+        case.add(f"kcn {cycle + 40} {frames[4]:x} {5 << 3 | 1 << 2 | 1 << 1:x}")
+        cycle += 80
+    case.apb_cycle = cycle // 10
+    case.apb_read(0x000)
+    case.write(cycle + 80)
+
+
+def key_wb_skip_toggle():
+    case = Case("key_wb_skip_toggle", "key_wb_skip set and cleared in mid-traffic, and an APB reset and a core reset "
+                                      "with it set, each with an access right after")
+    start = case.setup()
+    frames = [0x18000 + number for number in range(4)]
+    for number, frame in enumerate(frames):
+        case.map_page(0x180000 + 0x1000 * number, frame)
+        case.key(frame, access=3, reference=1, change=number & 1)
+    cycle = start
+    for number in range(4):
+        case.add(f"req {cycle + 40 * number} {request(0x180000 + 0x1000 * number, tag=number):032x}")
+    cycle += 200
+
+    # a request every other cycle while CONTROL is written 7, 3 and 7
+    tag = 0x10
+    for number in range(180):
+        address = 0x180000 + 0x1000 * (number % 4) + 8 * (number % 16)
+        case.add(f"req {cycle + 2 * number} {request(address, tag=tag, write=number % 3 == 0):032x}")
+        tag += 1
+    case.apb_cycle = cycle // 10 + 2
+    case.apb_write(0x000, 7)
+    case.apb_read(0x000)
+    case.apb_cycle += 8
+    case.apb_write(0x000, 3)
+    case.apb_read(0x000)
+    case.apb_cycle += 6
+    case.apb_write(0x000, 4, strobe=0x2)
+    case.apb_read(0x000)
+    case.apb_write(0x000, 7, strobe=0x1)
+    case.apb_read(0x000)
+    cycle += 400
+
+    # an APB reset alone with the bit set, in mid-traffic, and the access right after it
+    for number in range(60):
+        case.add(f"req {cycle + 2 * number} {request(0x181000 + 8 * number, tag=tag, write=number & 1):032x}")
+        tag += 1
+    case.add(f"apb_reset {cycle // 10 + 3} {cycle // 10 + 5}")
+    case.apb_cycle = cycle // 10 + 5
+    case.apb_read(0x000)
+    case.apb_write(0x000, 3)
+    case.apb_read(0x000)
+    case.apb_write(0x000, 7)
+    cycle += 200
+    for number in range(40):
+        case.add(f"req {cycle + number} {request(0x182000 + 8 * number, tag=tag, write=number % 4 == 0):032x}")
+        tag += 1
+    cycle += 80
+
+    # a core reset alone with the bit set, the context written again, and requests right after
+    for number in range(10):
+        case.add(f"req {cycle + number} {request(0x183000 + 8 * number, tag=tag, write=number & 1):032x}")
+        tag += 1
+    reset_at = cycle + 5
+    case.add(f"core_reset {reset_at} {reset_at + 5}")
+    after = reset_at + 5 + 2 + 256 + 4
+    case.apb_cycle = after // 10 + 2
+    case.apb_read(0x000)
+    case.apb_read(0x004)
+    word = context()
+    for index in range(4):
+        case.apb_write(0x010 + 4 * index, word >> 32 * index & 0xFFFFFFFF)
+    case.apb_write(0x020, 1 | 1 << 8, gap=8)
+    case.apb_read(0x004)
+    cycle = case.apb_cycle * 10 + 20
+    for number in range(24):
+        address = 0x180000 + 0x1000 * (number % 4) + 8 * number
+        case.add(f"req {cycle + number} {request(address, tag=tag, write=number % 3 == 1):032x}")
+        tag += 1
+    case.write(cycle + 200)
+
+
 def main():
     os.makedirs(OUT, exist_ok=True)
     hits()
@@ -796,6 +926,8 @@
                                                 "a command on the register port before both come back")
     core_clock_stop("core_reset_clock_stop", 0, "the core reset asserted and core_clk stopped 0.3 ns later, with "
                                                 "status and a command on the register port before both come back")
+    key_wb_skip()
+    key_wb_skip_toggle()
 
 
 if __name__ == "__main__":
--- a/tests/cases/key_wb_skip.stim
+++ b/tests/cases/key_wb_skip.stim
@@ -0,0 +1,78 @@
+# key_wb_skip set: reads and writes against keys with and without reference and change
+cycles 1370
+mem 000000100008 0000000000200001
+mem 000000200380 0000000017000001
+mem 000000200388 0000000017001001
+mem 000000200390 0000000017002001
+mem 000000200398 0000000017003001
+mem 0000002003a0 0000000017004001
+mem 00000405c000 0000002000000120
+mem 00000405c008 0001012000000120
+mem 00000405c010 0000000000000158
+core_reset 0 4
+apb_reset 0 2
+apb_write 6 000 00000007 f
+apb_write 8 008 04000000 f
+apb_write 10 00c 00000000 f
+apb_write 30 010 00000801 f
+apb_write 32 014 00000000 f
+apb_write 34 018 0ffe0000 f
+apb_write 36 01c 00000000 f
+apb_write 38 020 00000101 f
+apb_read 46 004
+req 490 00000000000400010000000000170000
+req 530 00000000000401010000000000170000
+req 531 00000000000402010000000000170008
+req 532 00000000000403010000000000170010
+req 533 00000000000404010000000000170018
+req 570 00000000000410010000000000171000
+req 610 00000000000411010000000000171000
+req 614 00000000000412010000000000171008
+req 618 00000000000413010000000000171010
+req 622 00000000000414010000000000171018
+req 670 00000000100420010000000000172000
+req 710 00000000100421010000000000172000
+req 711 00000000100422010000000000172000
+req 712 00000000000423010000000000172000
+req 730 00000000100424010000000000173000
+req 770 00000000100425010000000000173000
+req 771 00000000000426010000000000173000
+kcn 810 17003 12
+req 810 00000000100430010000000000173000
+req 811 00000000100431010000000000173008
+req 812 00000000100432010000000000173010
+req 813 00000000100433010000000000173018
+req 814 00000000100434010000000000173020
+req 815 00000000100435010000000000173028
+req 850 00000000100436010000000000173000
+req 890 00000000a00440010000000000174000
+req 930 00000000a00441010000000000174000
+kcn 970 17004 2c
+req 970 00000000600450010000000000174000
+req 971 00000000600451010000000000174000
+req 972 00000000600452010000000000174000
+req 973 00000000a00453010000000000174000
+req 1000 00000000a00454010000000000174000
+kcn 1010 17004 2e
+kcn 1050 17004 2c
+req 1051 00000000600458010000000000174000
+req 1052 00000000600459010000000000174000
+req 1053 0000000060045a010000000000174000
+req 1054 00000000a0045b010000000000174000
+req 1080 00000000a0045c010000000000174000
+kcn 1090 17004 2e
+kcn 1130 17004 2c
+req 1132 00000000600460010000000000174000
+req 1133 00000000600461010000000000174000
+req 1134 00000000600462010000000000174000
+req 1135 00000000a00463010000000000174000
+req 1160 00000000a00464010000000000174000
+kcn 1170 17004 2e
+kcn 1210 17004 2c
+req 1213 00000000600468010000000000174000
+req 1214 00000000600469010000000000174000
+req 1215 0000000060046a010000000000174000
+req 1216 00000000a0046b010000000000174000
+req 1240 00000000a0046c010000000000174000
+kcn 1250 17004 2e
+apb_read 129 000
--- a/tests/cases/key_wb_skip_toggle.stim
+++ b/tests/cases/key_wb_skip_toggle.stim
@@ -0,0 +1,360 @@
+# key_wb_skip set and cleared in mid-traffic, and an APB reset and a core reset with it set, each with an access right after
+cycles 2100
+mem 000000100008 0000000000200001
+mem 000000200400 0000000018000001
+mem 000000200408 0000000018001001
+mem 000000200410 0000000018002001
+mem 000000200418 0000000018003001
+mem 000004060000 0001013000000130
+mem 000004060008 0001013000000130
+core_reset 0 4
+apb_reset 0 2
+apb_write 6 000 00000003 f
+apb_write 8 008 04000000 f
+apb_write 10 00c 00000000 f
+apb_write 30 010 00000801 f
+apb_write 32 014 00000000 f
+apb_write 34 018 0ffe0000 f
+apb_write 36 01c 00000000 f
+apb_write 38 020 00000101 f
+apb_read 46 004
+req 490 00000000000400010000000000180000
+req 530 00000000000401010000000000181000
+req 570 00000000000402010000000000182000
+req 610 00000000000403010000000000183000
+req 690 00000000100410010000000000180000
+req 692 00000000000411010000000000181008
+req 694 00000000000412010000000000182010
+req 696 00000000100413010000000000183018
+req 698 00000000000414010000000000180020
+req 700 00000000000415010000000000181028
+req 702 00000000100416010000000000182030
+req 704 00000000000417010000000000183038
+req 706 00000000000418010000000000180040
+req 708 00000000100419010000000000181048
+req 710 0000000000041a010000000000182050
+req 712 0000000000041b010000000000183058
+req 714 0000000010041c010000000000180060
+req 716 0000000000041d010000000000181068
+req 718 0000000000041e010000000000182070
+req 720 0000000010041f010000000000183078
+req 722 00000000000420010000000000180000
+req 724 00000000000421010000000000181008
+req 726 00000000100422010000000000182010
+req 728 00000000000423010000000000183018
+req 730 00000000000424010000000000180020
+req 732 00000000100425010000000000181028
+req 734 00000000000426010000000000182030
+req 736 00000000000427010000000000183038
+req 738 00000000100428010000000000180040
+req 740 00000000000429010000000000181048
+req 742 0000000000042a010000000000182050
+req 744 0000000010042b010000000000183058
+req 746 0000000000042c010000000000180060
+req 748 0000000000042d010000000000181068
+req 750 0000000010042e010000000000182070
+req 752 0000000000042f010000000000183078
+req 754 00000000000430010000000000180000
+req 756 00000000100431010000000000181008
+req 758 00000000000432010000000000182010
+req 760 00000000000433010000000000183018
+req 762 00000000100434010000000000180020
+req 764 00000000000435010000000000181028
+req 766 00000000000436010000000000182030
+req 768 00000000100437010000000000183038
+req 770 00000000000438010000000000180040
+req 772 00000000000439010000000000181048
+req 774 0000000010043a010000000000182050
+req 776 0000000000043b010000000000183058
+req 778 0000000000043c010000000000180060
+req 780 0000000010043d010000000000181068
+req 782 0000000000043e010000000000182070
+req 784 0000000000043f010000000000183078
+req 786 00000000100440010000000000180000
+req 788 00000000000441010000000000181008
+req 790 00000000000442010000000000182010
+req 792 00000000100443010000000000183018
+req 794 00000000000444010000000000180020
+req 796 00000000000445010000000000181028
+req 798 00000000100446010000000000182030
+req 800 00000000000447010000000000183038
+req 802 00000000000448010000000000180040
+req 804 00000000100449010000000000181048
+req 806 0000000000044a010000000000182050
+req 808 0000000000044b010000000000183058
+req 810 0000000010044c010000000000180060
+req 812 0000000000044d010000000000181068
+req 814 0000000000044e010000000000182070
+req 816 0000000010044f010000000000183078
+req 818 00000000000450010000000000180000
+req 820 00000000000451010000000000181008
+req 822 00000000100452010000000000182010
+req 824 00000000000453010000000000183018
+req 826 00000000000454010000000000180020
+req 828 00000000100455010000000000181028
+req 830 00000000000456010000000000182030
+req 832 00000000000457010000000000183038
+req 834 00000000100458010000000000180040
+req 836 00000000000459010000000000181048
+req 838 0000000000045a010000000000182050
+req 840 0000000010045b010000000000183058
+req 842 0000000000045c010000000000180060
+req 844 0000000000045d010000000000181068
+req 846 0000000010045e010000000000182070
+req 848 0000000000045f010000000000183078
+req 850 00000000000460010000000000180000
+req 852 00000000100461010000000000181008
+req 854 00000000000462010000000000182010
+req 856 00000000000463010000000000183018
+req 858 00000000100464010000000000180020
+req 860 00000000000465010000000000181028
+req 862 00000000000466010000000000182030
+req 864 00000000100467010000000000183038
+req 866 00000000000468010000000000180040
+req 868 00000000000469010000000000181048
+req 870 0000000010046a010000000000182050
+req 872 0000000000046b010000000000183058
+req 874 0000000000046c010000000000180060
+req 876 0000000010046d010000000000181068
+req 878 0000000000046e010000000000182070
+req 880 0000000000046f010000000000183078
+req 882 00000000100470010000000000180000
+req 884 00000000000471010000000000181008
+req 886 00000000000472010000000000182010
+req 888 00000000100473010000000000183018
+req 890 00000000000474010000000000180020
+req 892 00000000000475010000000000181028
+req 894 00000000100476010000000000182030
+req 896 00000000000477010000000000183038
+req 898 00000000000478010000000000180040
+req 900 00000000100479010000000000181048
+req 902 0000000000047a010000000000182050
+req 904 0000000000047b010000000000183058
+req 906 0000000010047c010000000000180060
+req 908 0000000000047d010000000000181068
+req 910 0000000000047e010000000000182070
+req 912 0000000010047f010000000000183078
+req 914 00000000000480010000000000180000
+req 916 00000000000481010000000000181008
+req 918 00000000100482010000000000182010
+req 920 00000000000483010000000000183018
+req 922 00000000000484010000000000180020
+req 924 00000000100485010000000000181028
+req 926 00000000000486010000000000182030
+req 928 00000000000487010000000000183038
+req 930 00000000100488010000000000180040
+req 932 00000000000489010000000000181048
+req 934 0000000000048a010000000000182050
+req 936 0000000010048b010000000000183058
+req 938 0000000000048c010000000000180060
+req 940 0000000000048d010000000000181068
+req 942 0000000010048e010000000000182070
+req 944 0000000000048f010000000000183078
+req 946 00000000000490010000000000180000
+req 948 00000000100491010000000000181008
+req 950 00000000000492010000000000182010
+req 952 00000000000493010000000000183018
+req 954 00000000100494010000000000180020
+req 956 00000000000495010000000000181028
+req 958 00000000000496010000000000182030
+req 960 00000000100497010000000000183038
+req 962 00000000000498010000000000180040
+req 964 00000000000499010000000000181048
+req 966 0000000010049a010000000000182050
+req 968 0000000000049b010000000000183058
+req 970 0000000000049c010000000000180060
+req 972 0000000010049d010000000000181068
+req 974 0000000000049e010000000000182070
+req 976 0000000000049f010000000000183078
+req 978 000000001004a0010000000000180000
+req 980 000000000004a1010000000000181008
+req 982 000000000004a2010000000000182010
+req 984 000000001004a3010000000000183018
+req 986 000000000004a4010000000000180020
+req 988 000000000004a5010000000000181028
+req 990 000000001004a6010000000000182030
+req 992 000000000004a7010000000000183038
+req 994 000000000004a8010000000000180040
+req 996 000000001004a9010000000000181048
+req 998 000000000004aa010000000000182050
+req 1000 000000000004ab010000000000183058
+req 1002 000000001004ac010000000000180060
+req 1004 000000000004ad010000000000181068
+req 1006 000000000004ae010000000000182070
+req 1008 000000001004af010000000000183078
+req 1010 000000000004b0010000000000180000
+req 1012 000000000004b1010000000000181008
+req 1014 000000001004b2010000000000182010
+req 1016 000000000004b3010000000000183018
+req 1018 000000000004b4010000000000180020
+req 1020 000000001004b5010000000000181028
+req 1022 000000000004b6010000000000182030
+req 1024 000000000004b7010000000000183038
+req 1026 000000001004b8010000000000180040
+req 1028 000000000004b9010000000000181048
+req 1030 000000000004ba010000000000182050
+req 1032 000000001004bb010000000000183058
+req 1034 000000000004bc010000000000180060
+req 1036 000000000004bd010000000000181068
+req 1038 000000001004be010000000000182070
+req 1040 000000000004bf010000000000183078
+req 1042 000000000004c0010000000000180000
+req 1044 000000001004c1010000000000181008
+req 1046 000000000004c2010000000000182010
+req 1048 000000000004c3010000000000183018
+apb_write 71 000 00000007 f
+apb_read 73 000
+apb_write 83 000 00000003 f
+apb_read 85 000
+apb_write 93 000 00000004 2
+apb_read 95 000
+apb_write 97 000 00000007 1
+apb_read 99 000
+req 1090 000000000004c4010000000000181000
+req 1092 000000001004c5010000000000181008
+req 1094 000000000004c6010000000000181010
+req 1096 000000001004c7010000000000181018
+req 1098 000000000004c8010000000000181020
+req 1100 000000001004c9010000000000181028
+req 1102 000000000004ca010000000000181030
+req 1104 000000001004cb010000000000181038
+req 1106 000000000004cc010000000000181040
+req 1108 000000001004cd010000000000181048
+req 1110 000000000004ce010000000000181050
+req 1112 000000001004cf010000000000181058
+req 1114 000000000004d0010000000000181060
+req 1116 000000001004d1010000000000181068
+req 1118 000000000004d2010000000000181070
+req 1120 000000001004d3010000000000181078
+req 1122 000000000004d4010000000000181080
+req 1124 000000001004d5010000000000181088
+req 1126 000000000004d6010000000000181090
+req 1128 000000001004d7010000000000181098
+req 1130 000000000004d80100000000001810a0
+req 1132 000000001004d90100000000001810a8
+req 1134 000000000004da0100000000001810b0
+req 1136 000000001004db0100000000001810b8
+req 1138 000000000004dc0100000000001810c0
+req 1140 000000001004dd0100000000001810c8
+req 1142 000000000004de0100000000001810d0
+req 1144 000000001004df0100000000001810d8
+req 1146 000000000004e00100000000001810e0
+req 1148 000000001004e10100000000001810e8
+req 1150 000000000004e20100000000001810f0
+req 1152 000000001004e30100000000001810f8
+req 1154 000000000004e4010000000000181100
+req 1156 000000001004e5010000000000181108
+req 1158 000000000004e6010000000000181110
+req 1160 000000001004e7010000000000181118
+req 1162 000000000004e8010000000000181120
+req 1164 000000001004e9010000000000181128
+req 1166 000000000004ea010000000000181130
+req 1168 000000001004eb010000000000181138
+req 1170 000000000004ec010000000000181140
+req 1172 000000001004ed010000000000181148
+req 1174 000000000004ee010000000000181150
+req 1176 000000001004ef010000000000181158
+req 1178 000000000004f0010000000000181160
+req 1180 000000001004f1010000000000181168
+req 1182 000000000004f2010000000000181170
+req 1184 000000001004f3010000000000181178
+req 1186 000000000004f4010000000000181180
+req 1188 000000001004f5010000000000181188
+req 1190 000000000004f6010000000000181190
+req 1192 000000001004f7010000000000181198
+req 1194 000000000004f80100000000001811a0
+req 1196 000000001004f90100000000001811a8
+req 1198 000000000004fa0100000000001811b0
+req 1200 000000001004fb0100000000001811b8
+req 1202 000000000004fc0100000000001811c0
+req 1204 000000001004fd0100000000001811c8
+req 1206 000000000004fe0100000000001811d0
+req 1208 000000001004ff0100000000001811d8
+apb_reset 112 114
+apb_read 114 000
+apb_write 116 000 00000003 f
+apb_read 118 000
+apb_write 120 000 00000007 f
+req 1290 00000000100500010000000000182000
+req 1291 00000000000501010000000000182008
+req 1292 00000000000502010000000000182010
+req 1293 00000000000503010000000000182018
+req 1294 00000000100504010000000000182020
+req 1295 00000000000505010000000000182028
+req 1296 00000000000506010000000000182030
+req 1297 00000000000507010000000000182038
+req 1298 00000000100508010000000000182040
+req 1299 00000000000509010000000000182048
+req 1300 0000000000050a010000000000182050
+req 1301 0000000000050b010000000000182058
+req 1302 0000000010050c010000000000182060
+req 1303 0000000000050d010000000000182068
+req 1304 0000000000050e010000000000182070
+req 1305 0000000000050f010000000000182078
+req 1306 00000000100510010000000000182080
+req 1307 00000000000511010000000000182088
+req 1308 00000000000512010000000000182090
+req 1309 00000000000513010000000000182098
+req 1310 000000001005140100000000001820a0
+req 1311 000000000005150100000000001820a8
+req 1312 000000000005160100000000001820b0
+req 1313 000000000005170100000000001820b8
+req 1314 000000001005180100000000001820c0
+req 1315 000000000005190100000000001820c8
+req 1316 0000000000051a0100000000001820d0
+req 1317 0000000000051b0100000000001820d8
+req 1318 0000000010051c0100000000001820e0
+req 1319 0000000000051d0100000000001820e8
+req 1320 0000000000051e0100000000001820f0
+req 1321 0000000000051f0100000000001820f8
+req 1322 00000000100520010000000000182100
+req 1323 00000000000521010000000000182108
+req 1324 00000000000522010000000000182110
+req 1325 00000000000523010000000000182118
+req 1326 00000000100524010000000000182120
+req 1327 00000000000525010000000000182128
+req 1328 00000000000526010000000000182130
+req 1329 00000000000527010000000000182138
+req 1370 00000000000528010000000000183000
+req 1371 00000000100529010000000000183008
+req 1372 0000000000052a010000000000183010
+req 1373 0000000010052b010000000000183018
+req 1374 0000000000052c010000000000183020
+req 1375 0000000010052d010000000000183028
+req 1376 0000000000052e010000000000183030
+req 1377 0000000010052f010000000000183038
+req 1378 00000000000530010000000000183040
+req 1379 00000000100531010000000000183048
+core_reset 1375 1380
+apb_read 166 000
+apb_read 168 004
+apb_write 170 010 00000801 f
+apb_write 172 014 00000000 f
+apb_write 174 018 0ffe0000 f
+apb_write 176 01c 00000000 f
+apb_write 178 020 00000101 f
+apb_read 186 004
+req 1900 00000000000532010000000000180000
+req 1901 00000000100533010000000000181008
+req 1902 00000000000534010000000000182010
+req 1903 00000000000535010000000000183018
+req 1904 00000000100536010000000000180020
+req 1905 00000000000537010000000000181028
+req 1906 00000000000538010000000000182030
+req 1907 00000000100539010000000000183038
+req 1908 0000000000053a010000000000180040
+req 1909 0000000000053b010000000000181048
+req 1910 0000000010053c010000000000182050
+req 1911 0000000000053d010000000000183058
+req 1912 0000000000053e010000000000180060
+req 1913 0000000010053f010000000000181068
+req 1914 00000000000540010000000000182070
+req 1915 00000000000541010000000000183078
+req 1916 00000000100542010000000000180080
+req 1917 00000000000543010000000000181088
+req 1918 00000000000544010000000000182090
+req 1919 00000000100545010000000000183098
+req 1920 000000000005460100000000001800a0
+req 1921 000000000005470100000000001810a8
+req 1922 000000001005480100000000001820b0
+req 1923 000000000005490100000000001830b8
