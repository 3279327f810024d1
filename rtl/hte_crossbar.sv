// Crossbar between the engines: update requests to the owner, update results
// back to the origin, the shared broadcast bus of modified buckets and the
// replica write acknowledgements. The arbiters choose every grant a cycle
// ahead from register outputs, so the data paths see only multiplexers
// selected by registers. Requests and results run from an engine's output
// register to an engine's input register within one core cycle. The
// broadcast, which runs to all four engines, and the write acknowledgements
// are registered once in between. The broadcast has a bus register on each
// side of the row, each fed by its own two engines, so a bucket crosses the
// middle of the row once. While BASE changes, update requests are held back
// from the owners, and the updates still at each owner are counted until the
// last one has sent its result.
module hte_crossbar
  import hte_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // updates held back while BASE changes
  input  logic                                  update_hold,
  output logic                                  updates_idle,

  // update requests
  input  logic [ENGINES-1:0]                    xreq_out_valid,
  input  logic [ENGINES-1:0]                    xreq_out_first,
  input  logic [ENGINES-1:0][1:0]               xreq_out_dest,
  input  logic [ENGINES-1:0][XREQ_BEAT_BITS-1:0] xreq_out_data,
  output logic [ENGINES-1:0]                    xreq_out_grant,
  output logic [ENGINES-1:0]                    xreq_in_valid,
  output logic [ENGINES-1:0]                    xreq_in_first,
  output logic [ENGINES-1:0][1:0]               xreq_in_origin,
  output logic [ENGINES-1:0][XREQ_BEAT_BITS-1:0] xreq_in_data,
  input  logic [ENGINES-1:0]                    xreq_in_ready,

  // update results
  input  logic [ENGINES-1:0]                    xres_out_valid,
  input  logic [ENGINES-1:0]                    xres_out_first,
  input  logic [ENGINES-1:0][1:0]               xres_out_dest,
  input  logic [ENGINES-1:0][XRES_BEAT_BITS-1:0] xres_out_data,
  output logic [ENGINES-1:0]                    xres_out_grant,
  output logic [ENGINES-1:0]                    xres_in_valid,
  output logic [ENGINES-1:0]                    xres_in_first,
  output logic [ENGINES-1:0][XRES_BEAT_BITS-1:0] xres_in_data,
  input  logic [ENGINES-1:0]                    xres_in_ready,

  // broadcast
  input  logic [ENGINES-1:0]                    bc_out_valid,
  input  logic [ENGINES-1:0]                    bc_out_first,
  input  logic [ENGINES-1:0][INDEX_BITS-1:0]    bc_out_index,
  input  logic [ENGINES-1:0][ENTRY_BITS-1:0]    bc_out_entry,
  input  logic [ENGINES-1:0][HALF_BITS-1:0]     bc_out_data,
  output logic [ENGINES-1:0]                    bc_out_grant,
  output logic                                  bc_in_valid,
  output logic                                  bc_in_first,
  output logic [1:0]                            bc_in_owner,
  output logic [INDEX_BITS-1:0]                 bc_in_index,
  output logic [ENTRY_BITS-1:0]                 bc_in_entry,
  output logic [HALF_BITS-1:0]                  bc_in_data,
  input  logic [ENGINES-1:0]                    bc_in_ready,

  // write acknowledgements, lane r from engine r
  input  logic [ENGINES-1:0]                    ack_out_valid,
  input  logic [ENGINES-1:0][1:0]               ack_out_owner,
  input  logic [ENGINES-1:0][ENTRY_BITS-1:0]    ack_out_entry,
  input  logic [ENGINES-1:0]                    ack_out_error,
  output logic [ENGINES-1:0][ENGINES-1:0]       ack_in_valid,
  output logic [ENGINES*ENTRY_BITS-1:0]         ack_in_entry,
  output logic [ENGINES-1:0]                    ack_in_error
);

  localparam int BC_BITS = INDEX_BITS + ENTRY_BITS + HALF_BITS;

  localparam int SIDE = ENGINES / 2;

  logic [ENGINES-1:0] bc_grant;
  logic               bc_first;
  logic               bc_second;
  logic [BC_BITS-1:0] bc_west_bus;
  logic [BC_BITS-1:0] bc_east_bus;
  logic               bc_west_owner;
  logic [1:0]         bc_east_owner;
  logic [BC_BITS-1:0] bc_west_q;
  logic [BC_BITS-1:0] bc_east_q;
  logic               bc_west_owner_q;
  logic [1:0]         bc_east_owner_q;

  localparam int COUNT_BITS = ENTRY_BITS + 1;

  logic                                  hold_mid;
  logic                                  hold_q;
  logic                                  hold_seen;
  logic                                  idle_q;
  logic [ENGINES-1:0]                    xreq_open;
  logic [ENGINES-1:0]                    arrived;
  logic [ENGINES-1:0]                    answered;
  logic [ENGINES-1:0][COUNT_BITS-1:0]    at_owner;
  logic [ENGINES-1:0]                    owner_empty;

  // update hold
  // The hold comes from the register port in two stages and closes every
  // owner's request input. A request granted in the cycle before it closed
  // still arrives, so the counts are judged one edge later.
  always_ff @(posedge clk) begin
    hold_mid <= update_hold;
    hold_q <= hold_mid;
    hold_seen <= hold_q;
  end

  assign xreq_open = xreq_in_ready & ~{ENGINES{hold_q}};

  // updates at each owner
  // An owner takes an entry for every first beat that reaches it and frees
  // it once the result's first beat is granted, after its last write.
  for (genvar owner = 0; owner < ENGINES; owner++) begin : g_owner
    assign arrived[owner] = xreq_in_valid[owner] & xreq_in_first[owner];
    assign answered[owner] = xres_out_valid[owner] & xres_out_first[owner] & xres_out_grant[owner];
    assign owner_empty[owner] = at_owner[owner] == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        at_owner[owner] <= '0;
      end else begin
        at_owner[owner] <= at_owner[owner] + COUNT_BITS'(arrived[owner]) - COUNT_BITS'(answered[owner]);
      end
    end
  end

  always_ff @(posedge clk) begin
    idle_q <= hold_seen & (&owner_empty);
    updates_idle <= idle_q;
  end

  // update request switch
  hte_crossbar_switch #(
    .WIDTH (XREQ_BEAT_BITS)
  ) u_xreq (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_valid (xreq_out_valid),
    .out_first (xreq_out_first),
    .out_dest  (xreq_out_dest),
    .out_data  (xreq_out_data),
    .out_grant (xreq_out_grant),
    .in_valid  (xreq_in_valid),
    .in_first  (xreq_in_first),
    .in_source (xreq_in_origin),
    .in_data   (xreq_in_data),
    .in_ready  (xreq_open)
  );

  // update result switch
  hte_crossbar_switch #(
    .WIDTH (XRES_BEAT_BITS)
  ) u_xres (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_valid (xres_out_valid),
    .out_first (xres_out_first),
    .out_dest  (xres_out_dest),
    .out_data  (xres_out_data),
    .out_grant (xres_out_grant),
    .in_valid  (xres_in_valid),
    .in_first  (xres_in_first),
    // the origin has no use for the owner's number
    /* verilator lint_off PINCONNECTEMPTY */
    .in_source (),
    /* verilator lint_on PINCONNECTEMPTY */
    .in_data   (xres_in_data),
    .in_ready  (xres_in_ready)
  );

  // broadcast bus
  // A first beat is granted only while every remote-update queue has room,
  // because each bucket is delivered to all four at once. Each queue's ready
  // leaves room for two buckets beyond those it has seen, which covers the
  // one still in the bus register.
  hte_arbiter u_bc_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bc_out_valid & bc_out_first),
    .ready   (&bc_in_ready),
    .grant   (bc_grant),
    .first   (bc_first),
    .second  (bc_second)
  );

  // multiplexer of each side
  // A side's multiplexer gives zeros while the grant is on the other side,
  // so the OR of the two bus registers is the granted bucket.
  always_comb begin
    bc_west_bus = '0;
    bc_east_bus = '0;
    bc_west_owner = '0;
    bc_east_owner = '0;
    for (int source = 0; source < SIDE; source++) begin
      bc_west_bus = bc_west_bus | ({BC_BITS{bc_grant[source]}} & {bc_out_index[source], bc_out_entry[source], bc_out_data[source]});
      if (bc_grant[source]) begin
        bc_west_owner = bc_west_owner | 1'(source);
      end
    end
    for (int source = SIDE; source < ENGINES; source++) begin
      bc_east_bus = bc_east_bus | ({BC_BITS{bc_grant[source]}} & {bc_out_index[source], bc_out_entry[source], bc_out_data[source]});
      if (bc_grant[source]) begin
        bc_east_owner = bc_east_owner | 2'(source);
      end
    end
  end

  assign bc_out_grant = bc_grant;

`ifndef SYNTHESIS
  // A granted owner must still show the beat that the grant was chosen for.
  // Scan shift loads arbitrary data into the engines' output registers, so
  // this check and those of the two switches are off from the first edge in
  // scan mode until the next core reset, and also before the first one. The
  // scan inputs are read from hte_top by name, which keeps the crossbar's
  // ports and netlist as they are.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (hte_top.scan_mode || hte_top.scan_en) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      granted_bucket_shown : assert ((bc_grant & ~(bc_out_valid & ~(bc_out_first ^ {ENGINES{bc_first}}))) == '0);
      // the two bus registers are ORed, so one side at most may be granted
      one_bucket_granted : assert ($onehot0(bc_grant));
    end
  end
`endif

  // bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_in_valid <= 1'b0;
      bc_in_first <= 1'b0;
    end else begin
      bc_in_valid <= bc_first | bc_second;
      bc_in_first <= bc_first;
    end
  end

  always_ff @(posedge clk) begin
    bc_west_q <= bc_west_bus;
    bc_east_q <= bc_east_bus;
    bc_west_owner_q <= bc_west_owner;
    bc_east_owner_q <= bc_east_owner;
  end

  assign bc_in_owner = {bc_east_owner_q[1], bc_west_owner_q | bc_east_owner_q[0]};
  assign {bc_in_index, bc_in_entry, bc_in_data} = bc_west_q | bc_east_q;

  // write acknowledgements
  // Only the valid is steered to the owner. Entry and error go to every engine
  // and are read with the valid. A register halfway lets an acknowledgement
  // cross the die from engine 3 to engine 0, which one core cycle does not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in_valid <= '0;
    end else begin
      for (int owner = 0; owner < ENGINES; owner++) begin
        for (int replica = 0; replica < ENGINES; replica++) begin
          ack_in_valid[owner][replica] <= ack_out_valid[replica] & (ack_out_owner[replica] == 2'(owner));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ack_in_entry <= ack_out_entry;
    ack_in_error <= ack_out_error;
  end

endmodule
