// APB slave, APB-side registers and the request end of the register handshake.
module rpt_regs_apb
  import rpt_pkg::*;
(
  input  logic pclk,
  input  logic presetn,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,                  // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // CORE STATE, SYNCHRONIZED
  input  logic ready_sync,
  input  logic config_sync,
  input  logic armed_sync,
  input  logic acknowledge_sync,

  // HANDSHAKE
  output logic request,
  output logic request_write,
  output logic request_config,
  output logic [2:0] request_index,
  output logic [31:0] request_data,
  input  logic [31:0] response_data,             // held by the core while acknowledge is up
  input  logic response_error
);

  logic start;
  logic active;
  logic is_id;
  logic is_status;
  logic is_scratch;
  logic is_age_period;
  logic is_statistic;
  logic core_blocked;
  logic channel_free;
  logic config_rise;
  logic config_previous;
  logic config_pending;
  logic access_waiting;
  logic request_from_apb;
  logic [31:0] scratch;
  logic [31:0] age_copy;

  // DECODE
  // A transfer starts on PSEL, not on the setup phase alone, so that one whose
  // setup phase fell inside this side's reset is still answered.
  assign start = apb_psel && !active;
  assign is_id = apb_paddr[11:2] == REG_ID[11:2];
  assign is_status = apb_paddr[11:2] == REG_STATUS[11:2];
  assign is_scratch = apb_paddr[11:2] == REG_SCRATCH[11:2];
  assign is_age_period = apb_paddr[11:2] == REG_AGE_PERIOD[11:2];
  assign is_statistic = apb_paddr[11:2] >= REG_FWD_LOOKUPS[11:2] && apb_paddr[11:2] <= REG_EVICTIONS[11:2];

  // CHANNEL STATE
  assign core_blocked = !ready_sync || !armed_sync;
  assign channel_free = !request && !acknowledge_sync && armed_sync;
  assign config_rise = config_sync && !config_previous;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      active <= 1'b0;
      scratch <= '0;
      age_copy <= AGE_PERIOD_RESET;
      config_previous <= 1'b0;
      config_pending <= 1'b1;
      access_waiting <= 1'b0;
      request <= 1'b0;
      request_from_apb <= 1'b0;
      request_write <= 1'b0;
      request_config <= 1'b0;
      request_index <= '0;
      request_data <= '0;
    end else begin
      config_previous <= config_sync;

      // TRANSFER END
      if (apb_pready) begin
        active <= 1'b0;
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
      end

      // TRANSFER START
      if (start) begin
        active <= 1'b1;
        if (apb_pwrite) begin
          if (is_scratch) begin
            scratch <= apb_pwdata;
            apb_pready <= 1'b1;
          end else if (is_age_period && !core_blocked) begin
            access_waiting <= 1'b1;
          end else begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end else begin
          if (is_id) begin
            apb_prdata <= ID_VALUE;
            apb_pready <= 1'b1;
          end else if (is_status) begin
            apb_prdata <= {31'd0, ready_sync};
            apb_pready <= 1'b1;
          end else if (is_scratch) begin
            apb_prdata <= scratch;
            apb_pready <= 1'b1;
          end else if (is_age_period) begin
            apb_prdata <= age_copy;
            apb_pready <= 1'b1;
          end else if (is_statistic && !core_blocked) begin
            access_waiting <= 1'b1;
          end else begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
      end

      // WAITING ACCESS
      // A core reset seen while the access waits ends it with an error and no effect.
      if (access_waiting && core_blocked) begin
        access_waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end

      // HANDSHAKE
      if (request) begin
        if (!armed_sync) begin
          request <= 1'b0;
          if (request_from_apb) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end else if (acknowledge_sync) begin
          request <= 1'b0;
          if (request_from_apb) begin
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            if (!request_write)
              apb_prdata <= response_data;
            if (request_write && !response_error)
              age_copy <= request_data;
          end else begin
            config_pending <= 1'b0;
          end
        end
      end else if (channel_free && config_pending) begin
        request <= 1'b1;
        request_from_apb <= 1'b0;
        request_write <= 1'b1;
        request_config <= 1'b1;
        request_data <= age_copy;
      end else if (channel_free && access_waiting && !core_blocked) begin
        access_waiting <= 1'b0;
        request <= 1'b1;
        request_from_apb <= 1'b1;
        request_write <= apb_pwrite;
        request_config <= 1'b0;
        request_index <= 3'(apb_paddr[5:2] - 4'd4);
        request_data <= apb_pwdata;
      end

      // A rise during a send keeps the send pending, because that send may have
      // reached the core before its configuration request did.
      if (config_rise)
        config_pending <= 1'b1;
    end
  end

endmodule
