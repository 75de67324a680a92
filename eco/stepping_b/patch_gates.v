// ------------------------------------------------------------------
// patch_gates.v  Stepping B patch mapped onto spare gates
// ------------------------------------------------------------------

// The function is that of patch.v. Gates are chosen from the spare mix
// so that each weak base net feeds a nearby group: the twelve long pixel
// bits meet 4-input and 2-input gates beside the diff_long registers, and
// the fourteen APB inputs meet gates of the groups nearest the port
// buffers. The ECO adds inverter pairs on long nets, such as read_id on
// its way to the read data registers. Inputs tied to 1'b0 stay on the
// group's tie cell.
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

  wire long_north, long_south, long_39_n, long_1011_n, long_rest, clipped;
  wire [3:0] sat_low_n;

  // Clipped long pixel
  // Bits are grouped as their registers stand in the base layout, north
  // and south of a row of spare groups, so that each gate sits beside its
  // registers.
  sky130_fd_sc_hd__and4_2  u_long_north  (.A(long_pixel[0]), .B(long_pixel[2]), .C(long_pixel[4]), .D(long_pixel[6]), .X(long_north));
  sky130_fd_sc_hd__and4_2  u_long_south  (.A(long_pixel[1]), .B(long_pixel[5]), .C(long_pixel[7]), .D(long_pixel[8]), .X(long_south));
  sky130_fd_sc_hd__nand2_2 u_long_39     (.A(long_pixel[3]), .B(long_pixel[9]), .Y(long_39_n));
  sky130_fd_sc_hd__nand2_2 u_long_1011   (.A(long_pixel[10]), .B(long_pixel[11]), .Y(long_1011_n));
  sky130_fd_sc_hd__nor2_2  u_long_rest   (.A(long_39_n), .B(long_1011_n), .Y(long_rest));
  sky130_fd_sc_hd__and3_2  u_clipped     (.A(long_north), .B(long_south), .C(long_rest), .X(clipped));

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

  wire addr_low, addr_mid, addr_78_n, addr_910_n, addr_6_n, addr_11_n, select_n, addr_6_11, other_access, read_id_early, read_id;
  wire rdata_0_n;

  // ID read: every address bit low, select high, write low
  // The write strobe's port buffer drives the most load of these inputs,
  // so it meets a 3-input OR, whose input is the smallest load.
  sky130_fd_sc_hd__or4_2   u_addr_low    (.A(apb_paddr[0]), .B(apb_paddr[1]), .C(apb_paddr[2]), .D(apb_paddr[3]), .X(addr_low));
  sky130_fd_sc_hd__or3_2   u_addr_mid    (.A(apb_paddr[4]), .B(apb_paddr[5]), .C(apb_pwrite), .X(addr_mid));
  sky130_fd_sc_hd__nor2_2  u_addr_78     (.A(apb_paddr[7]), .B(apb_paddr[8]), .Y(addr_78_n));
  sky130_fd_sc_hd__nor2_2  u_addr_910    (.A(apb_paddr[9]), .B(apb_paddr[10]), .Y(addr_910_n));
  sky130_fd_sc_hd__inv_2   u_addr_6      (.A(apb_paddr[6]), .Y(addr_6_n));
  sky130_fd_sc_hd__inv_2   u_addr_11     (.A(apb_paddr[11]), .Y(addr_11_n));
  sky130_fd_sc_hd__inv_2   u_select      (.A(apb_psel), .Y(select_n));
  sky130_fd_sc_hd__nand2_2 u_addr_6_11   (.A(addr_6_n), .B(addr_11_n), .Y(addr_6_11));
  sky130_fd_sc_hd__or4_2   u_other       (.A(addr_low), .B(addr_mid), .C(addr_6_11), .D(select_n), .X(other_access));
  sky130_fd_sc_hd__inv_2   u_read_early  (.A(other_access), .Y(read_id_early));
  sky130_fd_sc_hd__and3_2  u_read_id     (.A(addr_78_n), .B(addr_910_n), .C(read_id_early), .X(read_id));

  // Bits 1 and 0 of the ID
  sky130_fd_sc_hd__inv_2   u_rdata_n0    (.A(rdata_next_a[0]), .Y(rdata_0_n));
  sky130_fd_sc_hd__nor2_2  u_rdata_b0    (.A(rdata_0_n), .B(read_id), .Y(rdata_next_b[0]));
  sky130_fd_sc_hd__or3_2   u_rdata_b1    (.A(rdata_next_a[1]), .B(read_id), .C(1'b0), .X(rdata_next_b[1]));

endmodule
