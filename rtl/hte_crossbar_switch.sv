// 4 x 4 switch of two-beat messages with a registered arbiter at each destination
module hte_crossbar_switch
  import hte_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // senders
  input  logic [ENGINES-1:0]              out_valid,
  input  logic [ENGINES-1:0]              out_first,
  input  logic [ENGINES-1:0][1:0]         out_dest,
  input  logic [ENGINES-1:0][WIDTH-1:0]   out_data,
  output logic [ENGINES-1:0]              out_grant,

  // receivers
  output logic [ENGINES-1:0]              in_valid,
  output logic [ENGINES-1:0]              in_first,
  output logic [ENGINES-1:0][1:0]         in_source,
  output logic [ENGINES-1:0][WIDTH-1:0]   in_data,
  input  logic [ENGINES-1:0]              in_ready
);

  logic [ENGINES-1:0][ENGINES-1:0] grant;
  logic [ENGINES-1:0]              first;
  logic [ENGINES-1:0]              second;

  for (genvar destination = 0; destination < ENGINES; destination++) begin : g_destination
    logic [ENGINES-1:0] request;
    logic [ENGINES-1:0] shown;

    for (genvar source = 0; source < ENGINES; source++) begin : g_request
      assign request[source] = out_valid[source] & out_first[source] & (out_dest[source] == 2'(destination));
      assign shown[source] = out_valid[source] & (out_dest[source] == 2'(destination))
                             & (out_first[source] == first[destination]);
    end

    hte_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .ready   (in_ready[destination]),
      .grant   (grant[destination]),
      .first   (first[destination]),
      .second  (second[destination])
    );

`ifndef SYNTHESIS
    // A granted sender must still show the beat that the grant was chosen
    // for, judged while hte_crossbar's checks are on.
    always_ff @(posedge clk) begin
      if (rst_n && hte_crossbar.checks_on) begin
        granted_beat_shown : assert ((grant[destination] & ~shown) == '0);
      end
    end
`endif
  end

  // multiplexers, selected by the grant registers
  always_comb begin
    out_grant = '0;
    for (int destination = 0; destination < ENGINES; destination++) begin
      in_valid[destination] = first[destination] | second[destination];
      in_first[destination] = first[destination];
      in_source[destination] = '0;
      in_data[destination] = '0;
      for (int source = 0; source < ENGINES; source++) begin
        if (grant[destination][source]) begin
          in_source[destination] = in_source[destination] | 2'(source);
        end
        in_data[destination] = in_data[destination] | ({WIDTH{grant[destination][source]}} & out_data[source]);
      end
      out_grant = out_grant | grant[destination];
    end
  end

endmodule
