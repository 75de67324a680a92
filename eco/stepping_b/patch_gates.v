// ------------------------------------------------------------------
// patch_gates.v  Stepping B patch mapped onto spare gates
// ------------------------------------------------------------------

// The function is that of patch.v. Gates are chosen from the spare mix
// so that each weak base net feeds one nearby group: the twelve long
// pixel bits meet two groups beside the diff_long registers, and the
// fourteen APB inputs meet the group nearest the port buffers. Inputs
// tied to 1'b0 or 1'b1 stay on the group's tie cell.
module orthite_stepping_b_patch (
  input  wire [11:0] long_pixel,
  input  wire [4:0]  sat_next_a,
  output wire [4:0]  sat_next_b,
  input  wire [11:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_pwrite,
  input  wire [1:0]  rdata_next_a,
  output wire [1:0]  rdata_next_b
);

  wire long_low, long_mid_a, long_mid_b, long_mid, long_high, clipped;
  wire [3:0] sat_low_n;

  // Clipped long pixel
  sky130_fd_sc_hd__and4_2  u_long_low    (.A(long_pixel[0]), .B(long_pixel[1]), .C(long_pixel[2]), .D(long_pixel[3]), .X(long_low));
  sky130_fd_sc_hd__nand2_2 u_long_mid_a  (.A(long_pixel[4]), .B(long_pixel[5]), .Y(long_mid_a));
  sky130_fd_sc_hd__nand2_2 u_long_mid_b  (.A(long_pixel[6]), .B(long_pixel[7]), .Y(long_mid_b));
  sky130_fd_sc_hd__nor2_2  u_long_mid    (.A(long_mid_a), .B(long_mid_b), .Y(long_mid));
  sky130_fd_sc_hd__and4_2  u_long_high   (.A(long_pixel[8]), .B(long_pixel[9]), .C(long_pixel[10]), .D(long_pixel[11]), .X(long_high));
  sky130_fd_sc_hd__and3_2  u_clipped     (.A(long_low), .B(long_mid), .C(long_high), .X(clipped));

  // Saturation weight of 16 when clipped
  sky130_fd_sc_hd__inv_2   u_sat_n0      (.A(sat_next_a[0]), .Y(sat_low_n[0]));
  sky130_fd_sc_hd__inv_2   u_sat_n1      (.A(sat_next_a[1]), .Y(sat_low_n[1]));
  sky130_fd_sc_hd__inv_2   u_sat_n2      (.A(sat_next_a[2]), .Y(sat_low_n[2]));
  sky130_fd_sc_hd__inv_2   u_sat_n3      (.A(sat_next_a[3]), .Y(sat_low_n[3]));
  sky130_fd_sc_hd__nor2_2  u_sat_b0      (.A(sat_low_n[0]), .B(clipped), .Y(sat_next_b[0]));
  sky130_fd_sc_hd__nor2_2  u_sat_b1      (.A(sat_low_n[1]), .B(clipped), .Y(sat_next_b[1]));
  sky130_fd_sc_hd__nor2_2  u_sat_b2      (.A(sat_low_n[2]), .B(clipped), .Y(sat_next_b[2]));
  sky130_fd_sc_hd__nor2_2  u_sat_b3      (.A(sat_low_n[3]), .B(clipped), .Y(sat_next_b[3]));
  sky130_fd_sc_hd__or3_2   u_sat_b4      (.A(sat_next_a[4]), .B(clipped), .C(1'b0), .X(sat_next_b[4]));

  wire addr_low, addr_mid, addr_78_n, addr_910_n, addr_11_n, write_n, select_n, high_or_write, other_access, read_id_n, read_id;
  wire rdata_0_n;

  // ID read: every address bit low, select high, write low
  sky130_fd_sc_hd__or4_2   u_addr_low    (.A(apb_paddr[0]), .B(apb_paddr[1]), .C(apb_paddr[2]), .D(apb_paddr[3]), .X(addr_low));
  sky130_fd_sc_hd__or3_2   u_addr_mid    (.A(apb_paddr[4]), .B(apb_paddr[5]), .C(apb_paddr[6]), .X(addr_mid));
  sky130_fd_sc_hd__nor2_2  u_addr_78     (.A(apb_paddr[7]), .B(apb_paddr[8]), .Y(addr_78_n));
  sky130_fd_sc_hd__nor2_2  u_addr_910    (.A(apb_paddr[9]), .B(apb_paddr[10]), .Y(addr_910_n));
  sky130_fd_sc_hd__inv_2   u_addr_11     (.A(apb_paddr[11]), .Y(addr_11_n));
  sky130_fd_sc_hd__inv_2   u_write       (.A(apb_pwrite), .Y(write_n));
  sky130_fd_sc_hd__inv_2   u_select      (.A(apb_psel), .Y(select_n));
  sky130_fd_sc_hd__nand2_2 u_high_write  (.A(addr_11_n), .B(write_n), .Y(high_or_write));
  sky130_fd_sc_hd__or4_2   u_other       (.A(addr_low), .B(addr_mid), .C(high_or_write), .D(select_n), .X(other_access));
  sky130_fd_sc_hd__inv_2   u_read_id_n   (.A(other_access), .Y(read_id_n));
  sky130_fd_sc_hd__and3_2  u_read_id     (.A(addr_78_n), .B(addr_910_n), .C(read_id_n), .X(read_id));

  // Bits 1 and 0 of the ID
  sky130_fd_sc_hd__inv_2   u_rdata_n0    (.A(rdata_next_a[0]), .Y(rdata_0_n));
  sky130_fd_sc_hd__nor2_2  u_rdata_b0    (.A(rdata_0_n), .B(read_id), .Y(rdata_next_b[0]));
  sky130_fd_sc_hd__or3_2   u_rdata_b1    (.A(rdata_next_a[1]), .B(read_id), .C(1'b0), .X(rdata_next_b[1]));

endmodule
